// ============================================================================
// bsr_tb_model.sv
// Bit-exact reference arithmetic for the testbench
// ============================================================================

package bsr_tb_model;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int POLE        = 4390;
  localparam int GAIN        = 6585;
  localparam int EDGE        = 64;
  localparam int HALO        = 8;
  localparam int CORE        = 48;
  localparam int PIXELS      = EDGE * EDGE;
  localparam int RESULTS     = CORE * CORE;
  localparam int FIRST_COL   = 7;
  localparam int LAST_COL    = 58;
  localparam int GROUPS      = CORE / 4;

  typedef int tile_t   [PIXELS];
  typedef int core_t   [RESULTS];
  typedef int weight_t [4];

  // --------------------------------------------------------------------------
  // Primitives
  // --------------------------------------------------------------------------

  function automatic longint rnd(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint low;
    longint high;
    low  = -(longint'(1) <<< (bits - 1));
    high = (longint'(1) <<< (bits - 1)) - 1;
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic weight_t weights(int n);
    weight_t taps;
    longint cube_left;
    longint cube_next;
    longint cube_right;
    longint nn;
    nn         = n;
    cube_left  = (64 - nn) * (64 - nn) * (64 - nn);
    cube_next  = -3 * nn * nn * nn + 192 * nn * nn + 12288 * nn + 262144;
    cube_right = nn * nn * nn;
    taps[0] = int'((4096 * cube_left + 786432) / 1572864);
    taps[2] = int'((4096 * cube_next + 786432) / 1572864);
    taps[3] = int'((4096 * cube_right + 786432) / 1572864);
    taps[1] = 4096 - taps[0] - taps[2] - taps[3];
    return taps;
  endfunction

  // --------------------------------------------------------------------------
  // Prefilter and resampler
  // --------------------------------------------------------------------------

  // Class methods are not inlined by Verilator, which keeps the bench small.
  class reference_model;

    // Loop bounds are variables so that Verilator does not unroll the
    // nested loops into hundreds of megabytes of C++.
    int edge_size  = EDGE;
    int halo_size  = HALO;
    int core_size  = CORE;
    int first_col  = FIRST_COL;
    int last_col   = LAST_COL;
    int tap_count  = 4;

    longint row_coeff [EDGE][EDGE];
    longint col_coeff [EDGE][EDGE];
    longint vertical  [EDGE][EDGE];

    function void row_pass(input tile_t pixels);
      longint causal [EDGE];
      longint state;
      for (int y = 0; y < edge_size; y++) begin
        state = 0;
        for (int x = 0; x < edge_size; x++) begin
          state = (longint'(pixels[y * edge_size + x]) <<< 8) + rnd(-POLE * state, 14);
          causal[x] = state;
        end
        state = 0;
        for (int x = edge_size - 1; x >= first_col; x--) begin
          state = rnd(-POLE * state, 14) + rnd(GAIN * causal[x], 12);
          row_coeff[y][x] = saturate(rnd(state, 4), 16);
        end
      end
    endfunction

    function void column_pass();
      longint field [EDGE];
      longint state;
      for (int x = first_col; x <= last_col; x++) begin
        state = 0;
        for (int y = 0; y < edge_size; y++) begin
          state = (row_coeff[y][x] <<< 4) + rnd(-POLE * state, 14);
          field[y] = saturate(rnd(state, 5), 16);
        end
        state = 0;
        for (int y = edge_size - 1; y >= first_col; y--) begin
          state = rnd(-POLE * state, 14) + rnd(GAIN * field[y], 7);
          col_coeff[y][x] = saturate(rnd(state, 6), 17);
        end
      end
    endfunction

    function void resample(input int dx, input int dy, output core_t result);
      weight_t wx;
      weight_t wy;
      longint  sum;
      longint  value;
      wx = weights(dx);
      wy = weights(dy);
      for (int y = halo_size; y < halo_size + core_size; y++)
        for (int x = first_col; x <= last_col; x++) begin
          sum = 0;
          for (int i = 0; i < tap_count; i++)
            sum += longint'(wy[i]) * col_coeff[y - 1 + i][x];
          vertical[y][x] = saturate(rnd(sum, 12), 16);
        end
      for (int y = halo_size; y < halo_size + core_size; y++)
        for (int x = halo_size; x < halo_size + core_size; x++) begin
          sum = 0;
          for (int i = 0; i < tap_count; i++)
            sum += longint'(wx[i]) * vertical[y][x - 1 + i];
          value = rnd(sum, 12);
          if (value < 0)
            value = 0;
          if (value > 4095)
            value = 4095;
          result[(y - halo_size) * core_size + (x - halo_size)] = int'(value);
        end
    endfunction

    function void process_tile(input tile_t pixels, input int dx, input int dy,
                               output core_t result);
      row_pass(pixels);
      column_pass();
      resample(dx, dy, result);
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------

  function automatic int scaled_capture(int captured);
    return ((captured << 2) | (captured >> 6)) << 2;
  endfunction

  function automatic int difference(int result, int captured);
    int delta;
    delta = result - scaled_capture(captured);
    return (delta < 0) ? -delta : delta;
  endfunction

  function automatic logic [63:0] pack_record(int result, int captured, int delta, int area,
                                              int column, int row, int partition,
                                              int set_number, int count);
    logic [63:0] word;
    word        = '0;
    word[11:0]  = result[11:0];
    word[19:12] = captured[7:0];
    word[31:20] = delta[11:0];
    word[33:32] = area[1:0];
    word[39:34] = column[5:0];
    word[45:40] = row[5:0];
    word[47:46] = partition[1:0];
    word[53:48] = set_number[5:0];
    word[63:54] = count[9:0];
    return word;
  endfunction

endpackage
