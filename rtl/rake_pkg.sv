// Rake demodulator constants

package rake_pkg;

  // Fingers per user, chosen after the first synthesis
  localparam int FINGERS = 8;

  localparam int USERS = 8;
  localparam int LANES = 4;
  localparam int SLOT_WORDS = 1920;
  localparam int IDLE_CYCLES = 76800;
  localparam int FORCE_WAIT = 24;
  localparam int RING_WORDS = 32;

  localparam int SAMPLE_BITS = 8;
  localparam int EST_BITS = 12;
  localparam int GAIN_BITS = 8;
  localparam int CMB_BITS = 58;

  // Ring frame commands
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_READ = 2'd2;

endpackage
