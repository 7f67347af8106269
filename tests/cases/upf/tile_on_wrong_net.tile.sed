# expect: FAIL supplies
# the tile's domain is put on a ground net as its power
s/-primary_power_net VDD_PORT/-primary_power_net VSS/
