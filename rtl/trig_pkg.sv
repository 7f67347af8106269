// Constants shared by the port tile and the top
package trig_pkg;

  localparam int PATTERNS = 8;
  localparam int KEY_CONDITIONS = 8;
  localparam int EV_BITS = 10 + PATTERNS;
  localparam int WINDOW_COPIES = (PATTERNS + 1) / 2;

endpackage
