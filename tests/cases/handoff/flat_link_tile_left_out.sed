# expect: instances without a model
# The tile's module left out of the joined netlist
/^module port_tile /,/^endmodule/d
