module rss_hash #(
  parameter int HASH_WIDTH = 144
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  ing_valid,
  input  logic [HASH_WIDTH-1:0] ing_slice,
  input  logic [1:0]            ing_slice_index,
  input  logic                  ing_last,
  input  logic                  ing_ipv6,
  input  logic [15:0]           ing_length,
  input  logic [31:0]           ing_tag,

  input  logic [319:0]          key,
  input  logic                  key_write,

  output logic                  hash_valid,
  output logic [31:0]           hash_value,
  output logic                  hash_ipv6,
  output logic [15:0]           hash_length,
  output logic [31:0]           hash_tag
);

  localparam int SLICES = 288 / HASH_WIDTH;
  localparam int WINDOW = HASH_WIDTH + 31;

  // The tree is cut after groups of 48 input bits, which leaves an AND and
  // six XOR levels in the first stage, and at most three XOR levels and the
  // accumulation in the second.
  localparam int GROUP = 48;
  localparam int PARTS = HASH_WIDTH / GROUP;

  logic                  unit_clock;
  logic                  unit_enable;
  logic                  reload;
  logic                  load_pending;
  logic                  load_wanted;
  logic                  between_slices;
  logic                  window_load;
  logic [WINDOW-1:0]     window [SLICES];
  logic [WINDOW-1:0]     key_window;
  logic [GROUP-1:0]      terms [PARTS][32];
  logic [31:0]           partial_next [PARTS];
  logic [31:0]           partial [PARTS];
  logic                  partial_valid;
  logic                  partial_first;
  logic                  partial_last;
  logic                  partial_ipv6;
  logic [15:0]           partial_length;
  logic [31:0]           partial_tag;
  logic [PARTS-1:0]      sum_terms [32];
  logic [31:0]           sum;
  logic                  unused_key;

  // unit clock
  assign unit_enable = ing_valid | partial_valid | hash_valid | key_write | reload | load_pending | ~rst_n;

  rss_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clock (unit_clock)
  );

  // Key windows, reloaded after reset and after every key write. Neighbouring
  // windows share 31 key bits, so a reload waits while a descriptor is between
  // its slices: every slice of one descriptor then hashes with the same key
  // (interface, Concurrent requests). Slices of a descriptor come in
  // consecutive cycles.
  assign between_slices = ing_valid & ~ing_last;
  assign load_wanted    = key_write | load_pending | reload;
  assign window_load    = load_wanted & ~between_slices;

  always_ff @(posedge unit_clock) begin
    if (!rst_n) begin
      reload       <= 1'b1;
      load_pending <= 1'b0;
    end
    else begin
      reload       <= 1'b0;
      load_pending <= load_wanted & between_slices;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_window
    always_ff @(posedge unit_clock) begin
      if (window_load) begin
        window[s] <= key[319-s*HASH_WIDTH -: WINDOW];
      end
    end
  end

  // Key bit 319 is never reached by a 288-bit input.
  assign unused_key = key[0];

  // window of the slice presented next cycle
  // Selecting it a cycle early keeps the slice multiplexer out of the tree,
  // so the key reaches the AND terms straight from a register. A reload comes
  // only before a first slice, and then takes the first window from the key
  // itself, as the windows load on the same edge.
  if (SLICES == 1) begin : g_single
    assign key_window = window[0];
  end
  else begin : g_multiple
    logic [WINDOW-1:0] window_next;

    always_comb begin
      window_next = window_load ? key[319 -: WINDOW] : window[0];
      for (int s = 1; s < SLICES; s++) begin
        if (between_slices & (ing_slice_index == 2'(s - 1))) begin
          window_next = window[s];
        end
      end
    end

    always_ff @(posedge unit_clock) begin
      if (ing_valid | window_load) begin
        key_window <= window_next;
      end
    end
  end

  // stage 1, AND terms and partial XOR trees
  for (genvar p = 0; p < PARTS; p++) begin : g_part
    for (genvar m = 0; m < 32; m++) begin : g_bit
      for (genvar j = 0; j < GROUP; j++) begin : g_term
        assign terms[p][m][j] = ing_slice[HASH_WIDTH-1-(p*GROUP+j)] & key_window[WINDOW-1-(p*GROUP+j+m)];
      end

      assign partial_next[p][31-m] = ^terms[p][m];
    end
  end

  always_ff @(posedge unit_clock) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end
    else begin
      partial_valid <= ing_valid;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (ing_valid) begin
      partial       <= partial_next;
      partial_first <= (ing_slice_index == 2'd0);
      partial_last  <= ing_last;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (ing_valid & ing_last) begin
      partial_ipv6   <= ing_ipv6;
      partial_length <= ing_length;
      partial_tag    <= ing_tag;
    end
  end

  // stage 2, final XOR and slice accumulation
  for (genvar b = 0; b < 32; b++) begin : g_sum
    for (genvar p = 0; p < PARTS; p++) begin : g_part
      assign sum_terms[b][p] = partial[p][b];
    end

    assign sum[b] = ^sum_terms[b];
  end

  always_ff @(posedge unit_clock) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
    end
    else begin
      hash_valid <= partial_valid & partial_last;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (partial_valid) begin
      hash_value <= partial_first ? sum : hash_value ^ sum;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (partial_valid & partial_last) begin
      hash_ipv6   <= partial_ipv6;
      hash_length <= partial_length;
      hash_tag    <= partial_tag;
    end
  end

endmodule
