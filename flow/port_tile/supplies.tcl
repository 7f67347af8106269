# Tile supply connections

proc supply_rules {} {
  return {
    {VDD_PORT .* ^VDD$ -power}
    {VSS .* ^VSS$ -ground}
  }
}
