module rss_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         wr_req,
  input  logic [9:0]   wr_addr,
  input  logic [31:0]  wr_data,
  output logic         wr_ack,
  output logic [1:0]   wr_resp,
  input  logic         rd_req,
  input  logic [9:0]   rd_addr,
  output logic         rd_ack,
  output logic [1:0]   rd_resp,
  output logic [31:0]  rd_data,
  output logic         core_up,

  output logic [319:0] key,
  output logic         key_write,
  output logic [223:0] cfg_quota,
  output logic [223:0] cfg_borrow,
  output logic [13:0]  cfg_low_wm,
  output logic [15:0]  cfg_ring_last,
  output logic         tbl_write,
  output logic [6:0]   tbl_write_index,
  output logic [9:0]   tbl_write_data,
  output logic [6:0]   tbl_read_index,
  input  logic [9:0]   tbl_read_data,

  input  logic         init_done,
  input  logic         mbist_lock,
  input  logic [223:0] st_in_use,
  input  logic [13:0]  st_pool_in_use,
  input  logic [11:0]  st_free_words,
  input  logic [63:0]  st_cache_level,

  input  logic         ev_accept,
  input  logic         ev_ipv6,
  input  logic         ev_cpl,
  input  logic         ev_drop_credit,
  input  logic         ev_drop_nobuf,
  input  logic [3:0]   ev_drop_group,
  input  logic         ev_return,
  input  logic         ev_ret_underflow,
  input  logic         ev_ret_overflow
);

  localparam logic [31:0] BLOCK_ID = 32'h52535301;
  localparam int          COUNTERS = 24;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // read regions
  localparam int MISC        = 0;
  localparam int KEY         = 1;
  localparam int QUOTA       = 2;
  localparam int BORROW      = 3;
  localparam int IN_USE      = 4;
  localparam int CACHE_LEVEL = 5;
  localparam int DROPS       = 6;
  localparam int ITABLE      = 7;
  localparam int EVENTS      = 8;

  logic          write_request;
  logic          write_seen;
  logic          write_fire;
  logic [9:0]    write_addr;
  logic [31:0]   write_data;
  logic          write_misc;
  logic          write_key;
  logic          write_quota;
  logic          write_borrow;
  logic          write_itable;
  logic          write_drops;
  logic          write_events;
  logic          write_readonly;
  logic          write_config;
  logic          write_credit;
  logic [1:0]    credit_delay;
  logic          credit_fire;
  logic [13:0]   quota_value;

  logic          read_request;
  logic          read_seen;
  logic          read_fire;
  logic          read_gather;
  logic          read_select;
  logic [9:0]    read_addr;
  logic [15:0]   read_word;
  logic [8:0]    read_region;
  logic          read_misc;
  logic          read_key;
  logic          read_events;
  logic [31:0]   read_value [9];
  logic [31:0]   misc_word [8];
  logic [31:0]   gather [9];
  logic [31:0]   key_word [16];
  logic [31:0]   read_result;

  logic          config_clock;
  logic          counter_clock;
  logic          read_clock;

  logic          accept_event;
  logic          ipv6_event;
  logic          cpl_event;
  logic          drop_credit_event;
  logic          drop_nobuf_event;
  logic [3:0]    drop_group;
  logic          return_event;
  logic          underflow_event;
  logic          overflow_event;
  logic [COUNTERS-1:0] count_event;
  logic [COUNTERS-1:0] count_clear;
  logic [31:0]   count [COUNTERS];

  // the synchronized reset itself is a register output, so it serves as the level
  assign core_up = rst_n;

  // write request from the control domain, taken once on its rising edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_request <= 1'b0;
      write_seen    <= 1'b0;
    end
    else begin
      write_request <= wr_req;
      write_seen    <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_req & ~write_request) begin
      write_addr <= wr_addr;
      write_data <= wr_data;
    end
  end

  assign write_fire = write_request & ~write_seen;

  // write decode
  assign write_misc     = (write_addr == 10'd2) | (write_addr == 10'd3);
  assign write_key      = (write_addr[9:4] == 6'd1) & (write_addr[3:0] < 4'd10);
  assign write_quota    = (write_addr[9:4] == 6'd2);
  assign write_borrow   = (write_addr[9:4] == 6'd3);
  assign write_drops    = (write_addr[9:4] == 6'd6);
  assign write_itable   = (write_addr[9:7] == 3'd1);
  assign write_events   = (write_addr[9:3] == 7'b0100000);
  assign write_readonly = (write_addr == 10'd0) | (write_addr == 10'd1) | (write_addr == 10'd4) | (write_addr == 10'd5) | (write_addr[9:4] == 6'd4) | (write_addr[9:4] == 6'd5);
  assign write_config   = write_misc | write_key | write_quota | write_borrow;
  assign write_credit   = (write_addr == 10'd3) | write_quota | write_borrow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ack <= 1'b0;
    end
    else if (!write_request) begin
      wr_ack <= 1'b0;
    end
    else if (write_fire) begin
      wr_ack <= 1'b1;
    end
  end

  // The response has no reset. The control domain takes it one ctrl_clk edge after it sees the
  // acknowledge, and a core reset between the two edges must not change the answer.
  always_ff @(posedge clk) begin
    if (rst_n & write_fire) begin
      if (write_config | write_itable | write_drops | write_events) begin
        wr_resp <= OKAY;
      end
      else if (write_readonly) begin
        wr_resp <= SLVERR;
      end
      else begin
        wr_resp <= DECERR;
      end
    end
  end

  // The credit decision of an IPv6 descriptor comes up to six cycles after
  // its acceptance, so LOW_WM, QUOTA and BORROW take a write two cycles after
  // the other registers. A descriptor accepted before the write reached the
  // block then decides on the old value (interface, Concurrent requests).
  // The write's address and data hold still until the next request, which
  // comes after the acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_delay <= 2'd0;
    end
    else begin
      credit_delay <= {credit_delay[0], write_fire & write_credit};
    end
  end

  assign credit_fire = credit_delay[1];

  // configuration registers
  rss_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (~rst_n | (write_fire & write_config) | credit_fire),
    .test_enable (scan_en),
    .gated_clock (config_clock)
  );

  // a quota below four is stored as four
  assign quota_value = (write_data[13:2] == 12'd0) ? 14'd4 : write_data[13:0];

  always_ff @(posedge config_clock) begin
    if (!rst_n) begin
      cfg_ring_last <= 16'h03FF;
      cfg_low_wm    <= 14'd4096;
      key           <= 320'd0;
      for (int g = 0; g < 16; g++) begin
        cfg_quota[14*g +: 14]  <= 14'd512;
        cfg_borrow[14*g +: 14] <= 14'd0;
      end
    end
    else begin
      if (write_fire & (write_addr == 10'd2)) begin
        cfg_ring_last <= write_data[15:0];
      end
      for (int n = 0; n < 10; n++) begin
        if (write_fire & write_key & (write_addr[3:0] == 4'(n))) begin
          key[319 - 32*n -: 32] <= write_data;
        end
      end
      if (credit_fire & (write_addr == 10'd3)) begin
        cfg_low_wm <= write_data[13:0];
      end
      for (int g = 0; g < 16; g++) begin
        if (credit_fire & write_quota & (write_addr[3:0] == 4'(g))) begin
          cfg_quota[14*g +: 14] <= quota_value;
        end
        if (credit_fire & write_borrow & (write_addr[3:0] == 4'(g))) begin
          cfg_borrow[14*g +: 14] <= write_data[13:0];
        end
      end
    end
  end

  // key and table strobes, the cycle after the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_write <= 1'b0;
      tbl_write <= 1'b0;
    end
    else begin
      key_write <= write_fire & write_key;
      tbl_write <= write_fire & write_itable;
    end
  end

  assign tbl_write_index = write_addr[6:0];
  assign tbl_write_data  = write_data[9:0];

  // counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_event      <= 1'b0;
      ipv6_event        <= 1'b0;
      cpl_event         <= 1'b0;
      drop_credit_event <= 1'b0;
      drop_nobuf_event  <= 1'b0;
      drop_group        <= 4'd0;
      return_event      <= 1'b0;
      underflow_event   <= 1'b0;
      overflow_event    <= 1'b0;
    end
    else begin
      accept_event      <= ev_accept;
      ipv6_event        <= ev_ipv6;
      cpl_event         <= ev_cpl;
      drop_credit_event <= ev_drop_credit;
      drop_nobuf_event  <= ev_drop_nobuf;
      drop_group        <= ev_drop_group;
      return_event      <= ev_return;
      underflow_event   <= ev_ret_underflow;
      overflow_event    <= ev_ret_overflow;
    end
  end

  assign count_event[0] = accept_event;
  assign count_event[1] = ipv6_event;
  assign count_event[2] = cpl_event;
  assign count_event[3] = drop_credit_event;
  assign count_event[4] = drop_nobuf_event;
  assign count_event[5] = return_event;
  assign count_event[6] = underflow_event;
  assign count_event[7] = overflow_event;

  for (genvar g = 0; g < 16; g++) begin : g_drop_event
    assign count_event[8 + g] = (drop_credit_event | drop_nobuf_event) & (drop_group == 4'(g));
  end

  for (genvar i = 0; i < 8; i++) begin : g_event_clear
    assign count_clear[i] = write_fire & write_events & (write_addr[2:0] == 3'(i));
  end

  for (genvar g = 0; g < 16; g++) begin : g_drop_clear
    assign count_clear[8 + g] = write_fire & write_drops & (write_addr[3:0] == 4'(g));
  end

  // counters
  rss_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (~rst_n | (|count_event) | (write_fire & (write_events | write_drops))),
    .test_enable (scan_en),
    .gated_clock (counter_clock)
  );

  // An event in the cycle of a clearing write leaves the counter at 1, so
  // that the event is neither lost nor counted twice.
  always_ff @(posedge counter_clock) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n) begin
        count[i] <= 32'd0;
      end
      else if (count_clear[i]) begin
        count[i] <= {31'd0, count_event[i]};
      end
      else if (count_event[i]) begin
        count[i] <= count[i] + 32'd1;
      end
    end
  end

  // read request from the control domain, taken once on its rising edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_seen    <= 1'b0;
      read_gather  <= 1'b0;
      read_select  <= 1'b0;
    end
    else begin
      read_request <= rd_req;
      read_seen    <= read_request;
      read_gather  <= read_fire;
      read_select  <= read_gather;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_req & ~read_request) begin
      read_addr <= rd_addr;
    end
  end

  assign read_fire      = read_request & ~read_seen;
  assign tbl_read_index = read_addr[6:0];

  // Reads take three cycles: address decode, a word within each region, then
  // the region. The decode is registered so that the wide multiplexers see
  // one-hot selects straight from flip-flops.
  rss_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (~rst_n | read_fire | read_gather | read_select),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  assign read_misc   = (read_addr[9:3] == 7'd0) & (read_addr[2:0] < 3'd6);
  assign read_key    = (read_addr[9:4] == 6'd1) & (read_addr[3:0] < 4'd10);
  assign read_events = (read_addr[9:3] == 7'b0100000);

  always_ff @(posedge read_clock) begin
    if (read_fire) begin
      for (int w = 0; w < 16; w++) begin
        read_word[w] <= (read_addr[3:0] == 4'(w));
      end
      read_region[MISC]        <= read_misc;
      read_region[KEY]         <= read_key;
      read_region[QUOTA]       <= (read_addr[9:4] == 6'd2);
      read_region[BORROW]      <= (read_addr[9:4] == 6'd3);
      read_region[IN_USE]      <= (read_addr[9:4] == 6'd4);
      read_region[CACHE_LEVEL] <= (read_addr[9:4] == 6'd5);
      read_region[DROPS]       <= (read_addr[9:4] == 6'd6);
      read_region[ITABLE]      <= (read_addr[9:7] == 3'd1);
      read_region[EVENTS]      <= read_events;
    end
  end

  // word within each region
  for (genvar n = 0; n < 16; n++) begin : g_key_word
    if (n < 10) begin : g_listed
      assign key_word[n] = key[319 - 32*n -: 32];
    end
    else begin : g_unlisted
      assign key_word[n] = 32'd0;
    end
  end

  assign misc_word[0] = BLOCK_ID;
  assign misc_word[1] = {30'd0, mbist_lock, init_done};
  assign misc_word[2] = {16'd0, cfg_ring_last};
  assign misc_word[3] = {18'd0, cfg_low_wm};
  assign misc_word[4] = {18'd0, st_pool_in_use};
  assign misc_word[5] = {20'd0, st_free_words};
  assign misc_word[6] = 32'd0;
  assign misc_word[7] = 32'd0;

  always_comb begin
    for (int r = 0; r < 9; r++) begin
      gather[r] = 32'd0;
    end
    for (int w = 0; w < 16; w++) begin
      gather[KEY]         = gather[KEY] | (key_word[w] & {32{read_word[w]}});
      gather[QUOTA]       = gather[QUOTA] | ({18'd0, cfg_quota[14*w +: 14]} & {32{read_word[w]}});
      gather[BORROW]      = gather[BORROW] | ({18'd0, cfg_borrow[14*w +: 14]} & {32{read_word[w]}});
      gather[IN_USE]      = gather[IN_USE] | ({18'd0, st_in_use[14*w +: 14]} & {32{read_word[w]}});
      gather[CACHE_LEVEL] = gather[CACHE_LEVEL] | ({28'd0, st_cache_level[4*w +: 4]} & {32{read_word[w]}});
      gather[DROPS]       = gather[DROPS] | (count[8 + w] & {32{read_word[w]}});
    end
    for (int w = 0; w < 8; w++) begin
      gather[MISC]   = gather[MISC] | (misc_word[w] & {32{read_word[w]}});
      gather[EVENTS] = gather[EVENTS] | (count[w] & {32{read_word[w]}});
    end
    gather[ITABLE] = {22'd0, tbl_read_data};
  end

  always_ff @(posedge read_clock) begin
    if (read_gather) begin
      for (int r = 0; r < 9; r++) begin
        read_value[r] <= gather[r];
      end
    end
  end

  // region
  always_comb begin
    read_result = 32'd0;
    for (int r = 0; r < 9; r++) begin
      read_result = read_result | (read_value[r] & {32{read_region[r]}});
    end
  end

  // no reset, for the same reason as the write response
  always_ff @(posedge read_clock) begin
    if (rst_n & read_select) begin
      rd_data <= read_result;
      rd_resp <= (|read_region) ? OKAY : DECERR;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ack <= 1'b0;
    end
    else if (!read_request) begin
      rd_ack <= 1'b0;
    end
    else if (read_select) begin
      rd_ack <= 1'b1;
    end
  end

endmodule
