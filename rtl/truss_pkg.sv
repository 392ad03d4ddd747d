// Truss-LSE sizing and geometry
package truss_pkg;

  parameter int LANES = 6;
  parameter int LINE_WIDTH = 640;
  parameter int BANKS = 16;
  parameter int SCAN_CHAINS = 16;

endpackage
