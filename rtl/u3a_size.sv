// Engine and scan chain counts of the five-engine part.
package u3a_size;

  localparam int ENGINES = 5;
  localparam int SCAN_CHAINS = 42;

endpackage
