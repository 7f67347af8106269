# expect: supply_rules
# A block without rules, as the tile's final database was after its DEF round trip
global_connect
clear_global_connect
check_supply_rules {{VDD .* ^VDD$ -power} {VSS .* ^VSS$ -ground}}
