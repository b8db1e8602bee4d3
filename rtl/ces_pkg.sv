// Shared sizes of the CES block.
package ces_pkg;

  localparam int FRAME_CYCLES = 9720;
  localparam int JITTER_WORDS = 1536;
  localparam int MIN_CIRCUITS = 24;
  localparam int MAX_CIRCUITS = 32;

  // Jitter words of 64 bits per circuit, a multiple of 8
  function automatic int jitter_depth(int circuits);
    return 8 * (JITTER_WORDS / (8 * circuits));
  endfunction

  // Most slots in a ring, at the shortest slot of 5 words
  function automatic int max_slots(int circuits);
    return jitter_depth(circuits) / 5;
  endfunction

endpackage
