`timescale 1ns/1ps
module concurrency_tb #(
  parameter int HASH_WIDTH = 144
);

  import rss_ref_pkg::*;

  localparam int SLICES = 288 / HASH_WIDTH;
  localparam int FILL = 8;
  localparam int KEY_WRITES_PER_WORD = 12;
  localparam int OFFSET_FIRST = -14;
  localparam int OFFSET_LAST = 12;
  localparam int BACKGROUND_BEFORE = 12;
  localparam int BACKGROUND_AFTER = 14;
  localparam int REPORTED_ERRORS = 8;
  localparam int WAIT_LIMIT = 4000;
  localparam real WATCHDOG_NS = 400000.0;
  localparam logic [13:0] WATERMARK_HIGH = 14'h3FFF;

  // error classes
  localparam int RULE_KEY = 0;
  localparam int RULE_CREDIT = 1;
  localparam int OTHER = 2;

  // credit outcomes
  localparam int BEFORE = 0;
  localparam int BETWEEN = 1;
  localparam int AFTER = 2;

  logic clk = 0;
  logic ctrl_clk = 0;
  logic rst_n = 0;
  logic ctrl_rst_n = 0;
  logic meta_valid = 0;
  logic meta_ready;
  logic [383:0] meta_data = '0;
  logic cpl_valid;
  logic cpl_ready = 1;
  logic [159:0] cpl_data;
  logic ret_valid = 0;
  logic ret_ready;
  logic [63:0] ret_data = '0;
  logic axil_awvalid = 0;
  logic axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic axil_wvalid = 0;
  logic axil_wready;
  logic [31:0] axil_wdata = '0;
  logic axil_bvalid;
  logic axil_bready = 0;
  logic [1:0] axil_bresp;
  logic axil_arvalid = 0;
  logic axil_arready;
  logic [11:0] axil_araddr = '0;
  logic axil_rvalid;
  logic axil_rready = 0;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic tck = 0;
  logic tms = 1;
  logic tdi = 0;
  logic tdo;
  logic trst_n = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  kurrajong_rss #(.HASH_WIDTH(HASH_WIDTH)) dut (.*);

  // clk at 1 GHz, ctrl_clk rising on every second clk edge
  // cycle counts rising clk edges, and every input changes 100 ps after one
  longint cycle = 0;

  initial
    forever begin
      #0.5;
      cycle++;
      clk = 1;
      ctrl_clk = !ctrl_clk;
      #0.5;
      clk = 0;
    end

  initial begin
    #(WATCHDOG_NS);
    $display("watchdog: the run did not end within %0.0f ns", WATCHDOG_NS);
    $display("BENCH FAIL (watchdog at cycle %0d)", cycle);
    $finish;
  end

  // failures
  string class_names [3] = '{"key rule", "credit rule", "bench"};
  int errors [3] = '{0, 0, 0};

  function automatic void fail(input int kind, input string message);
    errors[kind]++;
    if (errors[kind] <= REPORTED_ERRORS)
      $display("%s FAIL cycle %0d: %s", class_names[kind], cycle, message);
  endfunction

  // traffic state
  typedef struct {
    logic [383:0] data;
    longint not_before;
    bit probe;
  } offer_t;

  offer_t offers [$];
  logic [383:0] accepted_data [$];
  longint accepted_edge [$];
  logic [159:0] completion_data [$];
  longint last_ipv6_edge = -100;
  int probe_index = -1;
  bit stream_on = 0;
  logic [31:0] next_tag = 0;

  int in_use [16];
  logic [12:0] held [16][$];
  bit hold_group [16];
  int return_group = 0;
  longint returns_taken = 0;

  // key writes
  logic [319:0] key = '0;
  int key_write_word [$];
  logic [31:0] key_write_value [$];
  longint key_write_presented [$];
  longint key_write_answered [$];

  // credit configuration as last answered
  int quota [16];
  int borrow [16];
  int low_wm = 4096;

  longint hashes_checked = 0;
  longint hashes_open = 0;
  longint hashes_open_old = 0;
  longint hashes_open_new = 0;
  longint hashes_open_both = 0;
  longint longest_answer = 0;

  initial
    for (int g = 0; g < 16; g++) begin
      in_use[g] = 0;
      hold_group[g] = 0;
      quota[g] = 512;
      borrow[g] = 0;
    end

  function automatic logic [383:0] random_descriptor(input bit ipv6, input bit l4);
    logic [383:0] filler;
    logic [127:0] source;
    logic [127:0] destination;
    for (int i = 0; i < 12; i++)
      filler[32 * i +: 32] = $urandom;
    source = {$urandom, $urandom, $urandom, $urandom};
    destination = {$urandom, $urandom, $urandom, $urandom};
    next_tag++;
    return make_descriptor(ipv6, l4, source, destination, 16'($urandom), 16'($urandom), 16'($urandom), next_tag,
                           filler);
  endfunction

  // a descriptor whose hash under the settled key selects group g, or any other group
  function automatic logic [383:0] group_descriptor(input int g, input bit ipv6, input bit l4, input bit in_group);
    logic [383:0] data;
    do
      data = random_descriptor(ipv6, l4);
    while ((int'(descriptor_hash(key, data) & 32'hF) == g) != in_group);
    return data;
  endfunction

  // hash under the settled key, with each write in progress applied or not
  function automatic void check_hash(input longint accepted_at, input logic [383:0] data, input logic [31:0] hash);
    logic [319:0] settled;
    logic [319:0] candidate;
    int open [$];
    int matched;
    string expected;
    string words;
    settled = '0;
    for (int i = 0; i < key_write_word.size(); i++) begin
      if (accepted_at > key_write_answered[i])
        settled[319 - 32 * key_write_word[i] -: 32] = key_write_value[i];
      else if (accepted_at > key_write_presented[i])
        open.push_back(i);
    end
    if (open.size() > 3) begin
      fail(OTHER, $sformatf("descriptor at edge %0d met %0d key writes in progress", accepted_at, open.size()));
      return;
    end
    matched = 0;
    expected = "";
    words = "";
    foreach (open[j])
      words = {words, $sformatf(" KEY%0d", key_write_word[open[j]])};
    for (int mask = 0; mask < (1 << open.size()); mask++) begin
      candidate = settled;
      for (int j = 0; j < open.size(); j++)
        if (mask[j])
          candidate[319 - 32 * key_write_word[open[j]] -: 32] = key_write_value[open[j]];
      if (descriptor_hash(candidate, data) == hash)
        matched |= 1 << mask;
      expected = {expected, $sformatf(" %h", descriptor_hash(candidate, data))};
    end
    hashes_checked++;
    if (open.size() == 1) begin
      hashes_open++;
      if (matched == 1)
        hashes_open_old++;
      else if (matched == 2)
        hashes_open_new++;
      else if (matched == 3)
        hashes_open_both++;
    end
    if (matched == 0)
      fail(RULE_KEY, $sformatf("%s descriptor accepted at edge %0d, tag %h, writes in progress%s: hash %h, expected one of%s",
                               data[288] ? "IPv6" : "IPv4", accepted_at, data[337:306], words, hash, expected));
  endfunction

  // ingress driver
  // a handshake is seen at the falling edge before the rising edge that takes it
  initial begin : meta_driver
    bit taken;
    forever begin
      @(negedge clk);
      taken = meta_valid && meta_ready;
      if (taken) begin
        if (offers[0].probe)
          probe_index = accepted_data.size();
        accepted_data.push_back(meta_data);
        accepted_edge.push_back(cycle + 1);
        if (meta_data[288])
          last_ipv6_edge = cycle + 1;
        void'(offers.pop_front());
      end
      @(posedge clk);
      #0.1;
      if (offers.size() > 0 && offers[0].not_before <= cycle + 1) begin
        meta_valid = 1;
        meta_data = offers[0].data;
      end
      else begin
        meta_valid = 0;
        meta_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                     $urandom, $urandom};
      end
    end
  end

  // back-to-back stream, mostly IPv6 with ports, one in eight IPv4
  initial begin : stream
    offer_t offer;
    forever begin
      @(posedge clk);
      while (stream_on && offers.size() < 3) begin
        offer.probe = 0;
        offer.not_before = 0;
        if ($urandom_range(7) == 0)
          offer.data = random_descriptor(0, 1'($urandom));
        else
          offer.data = random_descriptor(1, 1);
        offers.push_back(offer);
      end
    end
  end

  // completions
  initial begin : completion_monitor
    int index;
    logic [383:0] data;
    logic [159:0] beat;
    int group;
    forever begin
      @(negedge clk);
      if (cpl_valid && cpl_ready) begin
        beat = cpl_data;
        index = completion_data.size();
        completion_data.push_back(beat);
        if (index >= accepted_data.size()) begin
          fail(OTHER, "completion beat with no accepted descriptor");
        end
        else begin
          data = accepted_data[index];
          if (beat[63:32] != data[337:306] || beat[79:64] != data[305:290] || beat[120] != data[288])
            fail(OTHER, $sformatf("completion %0d has tag %h, length %0d, ipv6 %b, expected %h, %0d, %b", index,
                                  beat[63:32], beat[79:64], beat[120], data[337:306], data[305:290], data[288]));
          if (beat[102:99] != beat[3:0] || beat[98:93] != beat[5:0])
            fail(OTHER, $sformatf("completion %0d, hash %h: group %0d and ring %0d differ from the reset table", index,
                                  beat[31:0], beat[102:99], beat[98:93]));
          if (beat[127:124] != 0 || beat[123:122] == 3 || beat[121] != (beat[123:122] != 0))
            fail(OTHER, $sformatf("completion %0d has drop %b, reason %0d, reserved %h", index, beat[121],
                                  beat[123:122], beat[127:124]));
          check_hash(accepted_edge[index], data, beat[31:0]);
          if (!beat[121]) begin
            group = beat[102:99];
            in_use[group]++;
            held[group].push_back(beat[92:80]);
          end
        end
      end
    end
  end

  // buffer returns, four indices of one group as soon as the bench holds them
  initial begin : return_engine
    bit taken;
    int group;
    int next_group;
    next_group = 0;
    forever begin
      @(negedge clk);
      taken = ret_valid && ret_ready;
      if (taken) begin
        in_use[return_group] -= 4;
        returns_taken++;
      end
      @(posedge clk);
      #0.1;
      if (taken || !ret_valid) begin
        ret_valid = 0;
        for (int step = 0; step < 16; step++) begin
          group = (next_group + step) % 16;
          if (!hold_group[group] && held[group].size() >= 4) begin
            ret_data = {$urandom, $urandom};
            for (int i = 0; i < 4; i++)
              ret_data[16 * i +: 13] = held[group].pop_front();
            ret_data[15:13] = 3'(group);
            ret_data[29] = group[3];
            return_group = group;
            next_group = (group + 1) % 16;
            ret_valid = 1;
            break;
          end
        end
      end
    end
  end

  // AXI4-Lite master, launching just after a rising ctrl_clk edge
  task automatic ctrl_edge();
    @(posedge ctrl_clk);
    #0.1;
  endtask

  // write presented from the ctrl_clk edge just passed
  task automatic write_now(input logic [11:0] address, input logic [31:0] data, output longint presented,
                           output longint answered);
    bit aw_taken;
    bit w_taken;
    bit b_taken;
    logic [1:0] response;
    int log_index;
    int waited;
    presented = cycle;
    answered = NEVER;
    log_index = -1;
    if (address >= ADDR_KEY && address < ADDR_KEY + 40) begin
      log_index = key_write_word.size();
      key_write_word.push_back(int'((address - ADDR_KEY) >> 2));
      key_write_value.push_back(data);
      key_write_presented.push_back(presented);
      key_write_answered.push_back(NEVER);
    end
    axil_awaddr = address;
    axil_wdata = data;
    axil_awvalid = 1;
    axil_wvalid = 1;
    axil_bready = 1;
    waited = 0;
    while (answered == NEVER) begin
      @(negedge clk);
      if (ctrl_clk)
        continue;
      aw_taken = axil_awvalid && axil_awready;
      w_taken = axil_wvalid && axil_wready;
      b_taken = axil_bvalid && axil_bready;
      response = axil_bresp;
      @(posedge clk);
      #0.1;
      if (aw_taken)
        axil_awvalid = 0;
      if (w_taken)
        axil_wvalid = 0;
      if (b_taken)
        answered = cycle;
      waited++;
      if (waited > 200) begin
        fail(OTHER, $sformatf("write of %h to %h not answered", data, address));
        break;
      end
    end
    axil_awvalid = 0;
    axil_wvalid = 0;
    axil_bready = 0;
    if (answered != NEVER && response != RESP_OKAY)
      fail(OTHER, $sformatf("write of %h to %h answered with response %0d", data, address, response));
    if (answered != NEVER && answered - presented > longest_answer)
      longest_answer = answered - presented;
    if (log_index >= 0) begin
      key_write_answered[log_index] = answered;
      key[319 - 32 * key_write_word[log_index] -: 32] = data;
    end
    if (address == ADDR_LOW_WM)
      low_wm = int'(data[13:0]);
    if (address >= ADDR_QUOTA && address < ADDR_QUOTA + 64)
      quota[(address - ADDR_QUOTA) >> 2] = data[13:0] < 4 ? 4 : int'(data[13:0]);
    if (address >= ADDR_BORROW && address < ADDR_BORROW + 64)
      borrow[(address - ADDR_BORROW) >> 2] = int'(data[13:0]);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    longint presented;
    longint answered;
    ctrl_edge();
    write_now(address, data, presented, answered);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit ar_taken;
    bit r_taken;
    int waited;
    ctrl_edge();
    axil_araddr = address;
    axil_arvalid = 1;
    axil_rready = 1;
    r_taken = 0;
    waited = 0;
    while (!r_taken) begin
      @(negedge clk);
      if (ctrl_clk)
        continue;
      ar_taken = axil_arvalid && axil_arready;
      r_taken = axil_rvalid && axil_rready;
      data = axil_rdata;
      @(posedge clk);
      #0.1;
      if (ar_taken)
        axil_arvalid = 0;
      waited++;
      if (waited > 200) begin
        fail(OTHER, $sformatf("read of %h not answered", address));
        break;
      end
    end
    axil_arvalid = 0;
    axil_rready = 0;
  endtask

  // every offered descriptor accepted and completed
  task automatic wait_quiet();
    int waited;
    waited = 0;
    while (offers.size() > 0 || completion_data.size() < accepted_data.size()) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail(OTHER, $sformatf("traffic did not drain: %0d offers waiting, %0d completions of %0d descriptors",
                              offers.size(), completion_data.size(), accepted_data.size()));
        break;
      end
    end
    repeat (4)
      @(posedge clk);
  endtask

  task automatic start_up();
    logic [31:0] status;
    int polls;
    repeat (10)
      @(posedge clk);
    #0.1;
    rst_n = 1;
    ctrl_rst_n = 1;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (!status[0] && polls < 200);
    if (!status[0])
      fail(OTHER, "init_done never read 1");
    while (!meta_ready && polls < 400) begin
      @(posedge clk);
      polls++;
    end
  endtask

  // key rule
  int key_phase_writes [3] = '{0, 0, 0};
  int key_phase_missed = 0;

  task automatic key_rule();
    longint presented;
    longint answered;
    int target;
    int tries;
    stream_on = 1;
    repeat (20)
      @(posedge clk);
    for (int word = 0; word < 10; word++)
      for (int index = 0; index < KEY_WRITES_PER_WORD; index++) begin
        target = index % SLICES;
        tries = 0;
        do begin
          @(posedge ctrl_clk);
          tries++;
        end while (cycle - last_ipv6_edge != target && tries < 100);
        if (cycle - last_ipv6_edge == target)
          key_phase_writes[target]++;
        else
          key_phase_missed++;
        #0.1;
        write_now(ADDR_KEY + 12'(4 * word), $urandom, presented, answered);
        repeat ($urandom_range(15))
          @(posedge clk);
      end
    repeat (20)
      @(posedge clk);
    stream_on = 0;
    wait_quiet();
  endtask

  // credit rule
  string variant_names [6] = '{"QUOTA 8 to 20", "BORROW 0 to 10", "LOW_WM 0 to 0x3FFF", "QUOTA 20 to 8",
                               "BORROW 10 to 0", "LOW_WM 0x3FFF to 0"};
  int credit_cases = 0;
  int credit_classes [3] = '{0, 0, 0};
  int credit_between_old = 0;
  int credit_between_new = 0;
  int credit_moved = 0;
  int variant_classes [6][2][3];
  string credit_class_names [3] = '{"before the presentation", "in between", "after the response"};
  string delivered_name = "delivered";
  string credit_drop_name = "dropped with reason 1";

  // quota, borrow and watermark before the write, then the register written and its new value
  task automatic variant_values(input int variant, input int g, output int old_quota, output int old_borrow,
                                output int old_low_wm, output logic [11:0] address, output int value);
    case (variant)
      0: begin
        old_quota = 8;
        old_borrow = 0;
        old_low_wm = 0;
        address = ADDR_QUOTA + 12'(4 * g);
        value = 20;
      end
      1: begin
        old_quota = 8;
        old_borrow = 0;
        old_low_wm = WATERMARK_HIGH;
        address = ADDR_BORROW + 12'(4 * g);
        value = 10;
      end
      2: begin
        old_quota = 8;
        old_borrow = 10;
        old_low_wm = 0;
        address = ADDR_LOW_WM;
        value = WATERMARK_HIGH;
      end
      3: begin
        old_quota = 20;
        old_borrow = 0;
        old_low_wm = 0;
        address = ADDR_QUOTA + 12'(4 * g);
        value = 8;
      end
      4: begin
        old_quota = 8;
        old_borrow = 10;
        old_low_wm = WATERMARK_HIGH;
        address = ADDR_BORROW + 12'(4 * g);
        value = 0;
      end
      default: begin
        old_quota = 8;
        old_borrow = 10;
        old_low_wm = WATERMARK_HIGH;
        address = ADDR_LOW_WM;
        value = 0;
      end
    endcase
  endtask

  function automatic int pool();
    int sum;
    sum = 0;
    for (int g = 0; g < 16; g++)
      sum += in_use[g];
    return sum;
  endfunction

  task automatic credit_case(input int variant, input bit ipv6, input int offset, input int g);
    int old_quota;
    int old_borrow;
    int old_low_wm;
    int value;
    int new_quota;
    int new_borrow;
    int new_low_wm;
    logic [11:0] address;
    logic [31:0] level;
    int first;
    int need;
    int waited;
    longint launch;
    longint target;
    longint accepted;
    longint presented;
    longint answered;
    offer_t offer;
    logic [159:0] beat;
    bit old_credit;
    bit new_credit;
    bit delivered;
    bit allowed;
    int kind;
    string outcome;

    // the group's own returns held back
    wait_quiet();
    waited = 0;
    while (held[g].size() >= 4 && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    hold_group[g] = 1;
    while (ret_valid && return_group == g && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    repeat (6)
      @(posedge clk);

    // configuration before the write
    variant_values(variant, g, old_quota, old_borrow, old_low_wm, address, value);
    if (low_wm != old_low_wm)
      reg_write(ADDR_LOW_WM, old_low_wm);
    if (quota[g] != old_quota)
      reg_write(ADDR_QUOTA + 12'(4 * g), old_quota);
    if (borrow[g] != old_borrow)
      reg_write(ADDR_BORROW + 12'(4 * g), old_borrow);

    // group filled to eight buffers in use
    first = accepted_data.size();
    need = FILL - in_use[g];
    offer.probe = 0;
    offer.not_before = 0;
    for (int i = 0; i < need; i++) begin
      offer.data = group_descriptor(g, 0, 1'($urandom), 1);
      offers.push_back(offer);
    end
    wait_quiet();
    for (int i = first; i < completion_data.size(); i++)
      if (completion_data[i][121])
        fail(OTHER, $sformatf("group %0d: filling descriptor %0d dropped with reason %0d", g, i,
                              completion_data[i][123:122]));
    reg_read(ADDR_IN_USE + 12'(4 * g), level);
    if (level != FILL || in_use[g] != FILL) begin
      fail(OTHER, $sformatf("group %0d holds %0d buffers (the bench counts %0d) before the write of %s", g, level,
                            in_use[g], variant_names[variant]));
      hold_group[g] = 0;
      return;
    end

    // descriptor at its edge, write offset cycles later, other groups around them
    @(posedge ctrl_clk);
    launch = cycle + 40;
    target = launch - offset;
    for (longint at = target - BACKGROUND_BEFORE; at <= target + BACKGROUND_AFTER; at++) begin
      if (at == target) begin
        offer.probe = 1;
        offer.not_before = at;
        offer.data = group_descriptor(g, ipv6, 1, 1);
        offers.push_back(offer);
      end
      else if ($urandom_range(1) == 1) begin
        offer.probe = 0;
        offer.not_before = at;
        offer.data = group_descriptor(g, 0, 1'($urandom), 0);
        offers.push_back(offer);
      end
    end
    probe_index = -1;
    do
      @(posedge ctrl_clk);
    while (cycle < launch);
    #0.1;
    write_now(address, value, presented, answered);
    waited = 0;
    while ((probe_index < 0 || completion_data.size() <= probe_index) && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (probe_index < 0 || completion_data.size() <= probe_index) begin
      fail(OTHER, $sformatf("group %0d: the descriptor for %s never completed", g, variant_names[variant]));
      hold_group[g] = 0;
      return;
    end
    wait_quiet();

    // outcome against the configuration before and after the write
    accepted = accepted_edge[probe_index];
    beat = completion_data[probe_index];
    if (accepted != target)
      credit_moved++;
    if (beat[102:99] != g)
      fail(OTHER, $sformatf("%s: the descriptor for group %0d went to group %0d", variant_names[variant], g, beat[102:99]));
    new_quota = address == ADDR_QUOTA + 12'(4 * g) ? value : old_quota;
    new_borrow = address == ADDR_BORROW + 12'(4 * g) ? value : old_borrow;
    new_low_wm = address == ADDR_LOW_WM ? value : old_low_wm;
    old_credit = has_credit(FILL, pool(), old_quota, old_borrow, old_low_wm);
    new_credit = has_credit(FILL, pool(), new_quota, new_borrow, new_low_wm);
    if (old_credit == new_credit)
      fail(OTHER, $sformatf("%s does not change the decision", variant_names[variant]));
    if (accepted <= presented)
      kind = BEFORE;
    else if (accepted > answered)
      kind = AFTER;
    else
      kind = BETWEEN;
    delivered = !beat[121] && beat[123:122] == 0;
    if (delivered)
      outcome = "delivered";
    else
      outcome = $sformatf("dropped with reason %0d", beat[123:122]);
    if (!delivered && !(beat[121] && beat[123:122] == 1))
      allowed = 0;
    else if (kind == BEFORE)
      allowed = delivered == old_credit;
    else if (kind == AFTER)
      allowed = delivered == new_credit;
    else
      allowed = 1;
    if (!allowed)
      fail(RULE_CREDIT, $sformatf("%s, group %0d: %s descriptor accepted at edge %0d %s, write presented after edge %0d and answered at %0d; %s, expected %s",
                                  variant_names[variant], g, ipv6 ? "IPv6" : "IPv4", accepted, credit_class_names[kind],
                                  presented, answered, outcome, (kind == BEFORE ? old_credit : new_credit) ?
                                  delivered_name : credit_drop_name));
    credit_cases++;
    credit_classes[kind]++;
    variant_classes[variant][ipv6][kind]++;
    if (kind == BETWEEN) begin
      if (delivered == old_credit)
        credit_between_old++;
      else
        credit_between_new++;
    end

    // group released to the return engine
    hold_group[g] = 0;
  endtask

  task automatic credit_rule();
    int index;
    for (int variant = 0; variant < 6; variant++)
      for (int kind = 0; kind < 2; kind++)
        for (int j = 0; j < 3; j++)
          variant_classes[variant][kind][j] = 0;
    index = 0;
    for (int variant = 0; variant < 6; variant++)
      for (int ipv6 = 1; ipv6 >= 0; ipv6--)
        for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
          credit_case(variant, 1'(ipv6), offset, (3 * index + 5) % 16);
          index++;
        end

    // the sweep must reach both sides of every write
    for (int variant = 0; variant < 6; variant++)
      for (int ipv6 = 0; ipv6 < 2; ipv6++)
        if (variant_classes[variant][ipv6][BEFORE] == 0 || variant_classes[variant][ipv6][AFTER] == 0)
          fail(RULE_CREDIT, $sformatf("%s, %s: the sweep gave %0d descriptors before the presentation and %0d after the response",
                                      variant_names[variant], ipv6 ? "IPv6" : "IPv4",
                                      variant_classes[variant][ipv6][BEFORE], variant_classes[variant][ipv6][AFTER]));
  endtask

  // sequence
  initial begin : main
    int seed;
    string slices;
    string phases;
    string failed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    slices = "1 hash slice";
    if (SLICES > 1)
      slices = $sformatf("%0d hash slices", SLICES);
    $display("HASH_WIDTH %0d, IPv6 descriptors in %s, seed %0d", HASH_WIDTH, slices, seed);
    start_up();

    // random key
    for (int word = 0; word < 10; word++)
      reg_write(ADDR_KEY + 12'(4 * word), $urandom);

    key_rule();
    phases = "";
    for (int phase = 0; phase < SLICES; phase++)
      phases = {phases, $sformatf(" %0d", key_phase_writes[phase])};
    $display("key rule: %0d writes, by slice phase%s, %0d off phase; %0d hashes checked, %0d accepted during a write (%0d old, %0d new, %0d where both agree), %0d errors",
             10 * KEY_WRITES_PER_WORD, phases, key_phase_missed, hashes_checked, hashes_open, hashes_open_old,
             hashes_open_new, hashes_open_both, errors[RULE_KEY]);

    credit_rule();
    $display("credit rule: %0d cases, %0d accepted before the presentation, %0d in between (%0d old, %0d new), %0d after the response, %0d off their edge, %0d errors",
             credit_cases, credit_classes[BEFORE], credit_classes[BETWEEN], credit_between_old, credit_between_new,
             credit_classes[AFTER], credit_moved, errors[RULE_CREDIT]);

    $display("summary: width %0d, %0d descriptors, %0d completions, %0d returns, %0d hashes checked, writes answered within %0d cycles of presentation, %0d bench errors, cycle %0d",
             HASH_WIDTH, accepted_data.size(), completion_data.size(), returns_taken, hashes_checked, longest_answer,
             errors[OTHER], cycle);
    failed = "";
    for (int kind = 0; kind < 3; kind++)
      if (errors[kind] > 0)
        failed = {failed, failed == "" ? "" : ", ", $sformatf("%s %0d errors", class_names[kind], errors[kind])};
    if (failed == "")
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%s)", failed);
    $finish;
  end

endmodule
