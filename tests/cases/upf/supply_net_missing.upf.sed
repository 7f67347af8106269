# expect: FAIL supplies
/^create_supply_net VDD_PORT$/d
