// ============================================================================
// arequipa_pkg.sv : tap count, channel count and derived sizes
// ============================================================================

package arequipa_pkg;

  // ==========================================================================
  // Sizing
  // ==========================================================================

  localparam int TAPS_PER_CYCLE = 3;
  localparam int CHANNELS       = 24;

  // ==========================================================================
  // Fixed by the memories and the filters
  // ==========================================================================

  localparam int BANKS              = 16;
  localparam int LANES              = 4;
  localparam int DECIMATION         = 16;
  localparam int DECIMATION_TAPS    = 512;
  localparam int INTERPOLATION_TAPS = 32;
  localparam int HISTORY_WORDS      = DECIMATION_TAPS / LANES;
  localparam int OUTPUT_WORDS       = INTERPOLATION_TAPS / LANES;

  // ==========================================================================
  // Derived
  // ==========================================================================

  localparam int JOB_CYCLES    = (DECIMATION_TAPS + TAPS_PER_CYCLE - 1) / TAPS_PER_CYCLE;
  localparam int OUTPUT_CYCLES = (INTERPOLATION_TAPS + TAPS_PER_CYCLE - 1) / TAPS_PER_CYCLE;
  localparam int FRAME_SAMPLES = CHANNELS;

  // Tap cycle of a job's last history read, the one that starts word 127
  localparam int LAST_READ_CYCLE = (HISTORY_WORDS - 1) * LANES / TAPS_PER_CYCLE;

  // Banks below SHARED_BANKS also hold channel b + 16 in their upper half
  localparam int SHARED_BANKS = CHANNELS - BANKS;

  // Decimation phase
  // Channels 16 and up take the odd phases, so that every second frame
  // completes two groups and the frames between complete one.
  function automatic logic [3:0] stagger(input int chan);
    if (chan < BANKS) begin
      return 4'(chan);
    end else begin
      return 4'(2 * (chan - BANKS) + 1);
    end
  endfunction

  // Tap cycles that read a new memory word
  // Tap cycle t takes lanes TAPS_PER_CYCLE * t onward. It reads a word when
  // those lanes run past the word that arrived last. position is
  // TAPS_PER_CYCLE * t mod LANES.
  function automatic logic reads_word(input logic [1:0] position);
    return (int'(position) + TAPS_PER_CYCLE + LANES - 1) / LANES > ((position != 2'd0) ? 1 : 0);
  endfunction

  // Window lane of a tap cycle's first lane
  // The window holds the previous word in lanes 0 to 3, the newest word in
  // lanes 4 to 7 and zeros above, which fill the empty slots of a last tap
  // cycle that reads no word.
  function automatic logic [2:0] window_start(input logic [1:0] position, input logic read);
    return (read && position != 2'd0) ? 3'(position) : 3'(LANES + int'(position));
  endfunction

endpackage
