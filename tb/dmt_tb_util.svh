  localparam real REG_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam real LANE_PERIOD = 3.102;
  localparam real REG_INPUT_DELAY = 4.0;

  // one record is three blocks dealt over four lanes
  localparam real RECORD_NS = 3.0 * 66.0 / 128.0 * LANE_PERIOD;

  localparam logic [31:0] TOP_ID_VALUE = 32'h444D5401;
  localparam logic [31:0] PORT_ID_VALUE = 32'h444D5002;

  string test_name;
  logic [63:0] seed;
  bit bench_started = 1'b0;
  real core_period;
  real core_phase;
  real reg_phase;
  real scan_phase;
  real watchdog_ns;
  int errors;

  // linear congruential state with a mixed output, the same in every simulator
  class random_source;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed;
    endfunction

    function logic [63:0] next();
      logic [63:0] x;
      state = state * 64'h5851F42D4C957F2D + 64'h14057B7EF767814F;
      x = (state ^ (state >> 33)) * 64'hFF51AFD7ED558CCD;
      return x ^ (x >> 33);
    endfunction

    function int below(int n);
      if (n <= 1)
        return 0;
      return int'(next() % 64'(n));
    endfunction

    function real fraction();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction
  endclass

  random_source rng;

  function automatic logic [63:0] rand64();
    return rng.next();
  endfunction

  function automatic int rand_below(int n);
    return rng.below(n);
  endfunction

  function automatic bit chance(int percent);
    return rng.below(100) < percent;
  endfunction

  function automatic real rand_real();
    return rng.fraction();
  endfunction

  function automatic longint core_cycle();
    return longint'($realtime / core_period);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("%0.3f ns: error: %s", $realtime, message);
    if (errors == 40)
      $display("further errors are counted only");
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // ethernet crc over word 0, word 1 and the low half of word 2
  function automatic logic [31:0] record_crc(logic [63:0] w0, logic [63:0] w1, logic [31:0] w2);
    logic [159:0] bytes_all;
    logic [31:0] crc;
    bytes_all = {w2, w1, w0};
    crc = 32'hFFFFFFFF;
    /*verilator unroll_disable*/
    for (int k = 0; k < 20; k++) begin
      crc = crc ^ {24'd0, bytes_all[8 * k +: 8]};
      /*verilator unroll_disable*/
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic logic [9:0] fold10(logic [63:0] d);
    return d[9:0] ^ d[19:10] ^ d[29:20] ^ d[39:30] ^ d[49:40] ^ d[59:50] ^ {6'd0, d[63:60]};
  endfunction

  function automatic logic [9:0] hash1(logic [63:0] d);
    return fold10(d);
  endfunction

  function automatic logic [9:0] hash2(logic [63:0] d);
    return fold10({d[36:0], d[63:37]});
  endfunction
