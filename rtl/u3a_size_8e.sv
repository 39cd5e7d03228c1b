// Engine and scan chain counts of the eight-engine derivative.
package u3a_size;

  localparam int ENGINES = 8;
  localparam int SCAN_CHAINS = 60;

endpackage
