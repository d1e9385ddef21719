// Shared sizes of the port partition.
package pos_pkg;

  localparam int NUM_CHANNELS = 4;                    // chosen at trial synthesis, 4 to 8 allowed
  localparam int CHAN_BITS = 3;                       // channel code width at every port
  localparam int SLOTS = 16;                          // STS-12c calendar slots
  localparam int REGION_WORDS = 256 / NUM_CHANNELS;   // FIFO words per channel
  localparam int LANES = 9;                           // bytes per line word

endpackage
