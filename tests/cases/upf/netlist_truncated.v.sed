# expect: FAIL netlist
/^endmodule/d
