# Timing view of the scan case's netlist under the case's constraints
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
read_verilog tests/cases/handoff/scan_arcs.v
link_design scan_arcs
read_sdc $::env(CASE)
write_timing_model -library_name scan_arcs_ss -cell_name scan_arcs $::env(CASE_LIB)
