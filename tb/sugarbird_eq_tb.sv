`timescale 1ns/1ps

module sugarbird_eq_tb;
  import eq_arithmetic::*;

  localparam int CHN_LIMIT = 8192;
  localparam int SMP_LIMIT = 8192;
  localparam int RES_LIMIT = 2048;
  localparam logic [31:0] ID_VALUE = 32'h5342_4551;

  // run options
  string test_name;
  int seed;
  bit trace_registers;
  bit trace_elements;
  real period_ns;
  real cfg_period_ns;
  real timeout_ns;
  int errors;
  longint cycle;
  longint cfg_cycle;
  realtime last_cfg_fall;

  // clocks and resets
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;

  // ports
  logic [127:0] bus_in_lo_data;
  logic bus_in_lo_valid;
  logic [127:0] bus_in_hi_data;
  logic bus_in_hi_valid;
  wire [127:0] bus_out_lo_data;
  wire bus_out_lo_valid;
  wire [127:0] bus_out_hi_data;
  wire bus_out_hi_valid;
  logic [63:0] smp_tdata;
  logic [4:0] smp_tuser;
  logic smp_tlast;
  logic smp_tvalid;
  wire smp_tready;
  logic [127:0] chn_data;
  logic [10:0] chn_addr;
  logic chn_last;
  logic chn_valid;
  wire chn_ready;
  wire [63:0] res_tdata;
  wire [4:0] res_tuser;
  wire res_tlast;
  wire res_tvalid;
  logic res_tready;
  logic reg_req;
  logic reg_req_drive;
  logic reg_we_drive;
  logic [7:0] reg_addr_drive;
  logic [31:0] reg_wdata_drive;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  wire reg_ack;

  sugarbird_eq dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .bus_in_lo_data(bus_in_lo_data),
    .bus_in_lo_valid(bus_in_lo_valid),
    .bus_in_hi_data(bus_in_hi_data),
    .bus_in_hi_valid(bus_in_hi_valid),
    .bus_out_lo_data(bus_out_lo_data),
    .bus_out_lo_valid(bus_out_lo_valid),
    .bus_out_hi_data(bus_out_hi_data),
    .bus_out_hi_valid(bus_out_hi_valid),
    .smp_tdata(smp_tdata),
    .smp_tuser(smp_tuser),
    .smp_tlast(smp_tlast),
    .smp_tvalid(smp_tvalid),
    .smp_tready(smp_tready),
    .chn_data(chn_data),
    .chn_addr(chn_addr),
    .chn_last(chn_last),
    .chn_valid(chn_valid),
    .chn_ready(chn_ready),
    .res_tdata(res_tdata),
    .res_tuser(res_tuser),
    .res_tlast(res_tlast),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .scan_en(1'b0),
    .scan_in(37'd0),
    .scan_out()
  );

  // failures
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $realtime);
    if (errors >= 12) begin
      $display("BENCH FAIL: %0d errors in test=%s", errors, test_name);
      $finish;
    end
  endfunction

  initial begin
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace_registers = $test$plusargs("trace_registers");
    trace_elements = $test$plusargs("trace_elements");
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    cfg_period_ns = 5.0;
    void'($value$plusargs("cfg_period_ns=%f", cfg_period_ns));
    void'($urandom(seed));
  end

  // core clock, rounded to whole picoseconds
  initial begin
    int period_ps;
    int high_ps;
    clk = 0;
    #0;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1;
      #(real'(high_ps) / 1000.0);
      clk = 0;
    end
  end

  // configuration clock, at an offset from the core clock that follows the seed
  initial begin
    cfg_clk = 0;
    #0;
    #(real'(seed % 37) * 0.061 + 0.113);
    forever begin
      #(cfg_period_ns / 2.0);
      cfg_clk = 1;
      #(cfg_period_ns / 2.0);
      last_cfg_fall = $realtime;
      cfg_clk = 0;
    end
  end

  // watchdog
  initial begin
    timeout_ns = 400000.0;
    void'($value$plusargs("timeout_ns=%f", timeout_ns));
    #0;
    #(timeout_ns);
    fail($sformatf("watchdog: test=%s still running after %0.0f ns", test_name, timeout_ns));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // edge counters and reset history
  logic [2:0] core_reset_history;
  logic [2:0] cfg_reset_history;
  realtime last_core_rise;
  realtime last_cfg_rise;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_reset_history <= {core_reset_history[1:0], rst_n};
  end

  always @(posedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;
    cfg_reset_history <= {cfg_reset_history[1:0], cfg_rst_n};
  end

  always @(posedge rst_n)
    last_core_rise = $realtime;

  always @(posedge cfg_rst_n)
    last_cfg_rise = $realtime;

  initial begin
    cycle = 0;
    cfg_cycle = 0;
    core_reset_history = 3'b111;
    cfg_reset_history = 3'b111;
    last_core_rise = 0;
    last_cfg_rise = 0;
  end

  // From a random start no output or internal state means anything until the
  // resets have acted, so the design's assertions are off from time 0 until
  // power_up has held both resets long enough for them to reach every
  // register (the top's synchronizers, then each tile's registered reset).
  // (Assertion control cannot be called from the class that runs the tests,
  // so power_up raises assertions_on and this block turns them on.)
  bit assertions_on;

  initial begin
    assertions_on = 0;
    $assertoff(0, dut);
  end

  always @(posedge assertions_on)
    $asserton(0, dut);

  // The register port is judged from the cfg_clk edge after the one at which
  // the configuration reset first acts: cfg_rst_n sampled low at three edges
  // in a row (two synchronizer stages, then the registers' own edge).
  int cfg_low_edges;
  bit cfg_port_judged;

  initial begin
    cfg_low_edges = 0;
    cfg_port_judged = 0;
  end

  always @(posedge cfg_clk) begin
    cfg_low_edges <= cfg_rst_n === 1'b0 ? cfg_low_edges + 1 : 0;
    if (cfg_rst_n === 1'b0 && cfg_low_edges >= 2)
      cfg_port_judged <= 1'b1;
  end

  // a transfer in an edge whose window holds rst_n low is discarded by the reset
  function automatic bit core_reset_window();
    return !rst_n || core_reset_history[0] !== 1'b1 || core_reset_history[1] !== 1'b1;
  endfunction

  // two edges after rst_n is sampled low the outputs must be quiet
  function automatic bit core_reset_held();
    return core_reset_history[1] !== 1'b1;
  endfunction

  // element and update records
  class Element;
    int number;
    int block;
    logic [31:0] samples[64];
    longint last_cycle;
    realtime last_time;
    longint admit_cycle;
    realtime admit_time;
    bit admit_seen;
    longint result_cycle;
    bit latency_bound;
    longint ready_low_mark;
    int case_index;
  endclass

  class Update;
    int block;
    int state;
    longint presented_cycle;
    longint accepted_cycle;
    longint closed_cycle;
    bit closed;
    int beats;
    bit valid_after;
    bit rows_known;
    logic [127:0] rows[64];
  endclass

  class Settings;
    realtime old_bound;
    realtime new_bound;
    int sigma2;
    int mf_shift;
  endclass

  // expected state
  Element expected[$];
  Element kept_log[$];
  Element awaiting_admission;
  bit admission_waiting;
  bit update_open;
  Update updates[$];
  Update open_update;
  bit first_waiting;
  int first_waiting_block;
  longint first_waiting_cycle;
  Settings settings_versions[$];
  int block_states[32];
  bit block_valid[32];
  logic [127:0] shadow[32][64];
  bit shadow_known[32][64];
  int last_state_seen[32];
  int last_settings_seen;
  int register_sigma2;
  int register_mf_shift;
  int dropped_expected;
  int lanes;
  int slot_cycles;
  longint ready_low_edges;

  // counters
  int sample_beats_in_element;
  logic [4:0] element_block;
  logic [31:0] element_samples[64];
  int kept_elements;
  int outstanding_since_reset;
  int result_beat;
  logic [69:0] result_beats[4];
  longint result_times[$];
  int case_next_index;
  int results_checked;
  int latency_checked;
  bit case_loaded;
  int case_settings_base;
  int case_settings_alt;
  int case_state_base[32];

  initial begin
    for (int b = 0; b < 32; b++) begin
      block_states[b] = 0;
      block_valid[b] = 0;
      last_state_seen[b] = 0;
      case_state_base[b] = 0;
      for (int a = 0; a < 64; a++)
        shadow_known[b][a] = 0;
    end
    last_settings_seen = 0;
    register_sigma2 = 'h100;
    register_mf_shift = 8;
    dropped_expected = 0;
    lanes = 4;
    slot_cycles = 32;
    ready_low_edges = 0;
    sample_beats_in_element = 0;
    kept_elements = 0;
    outstanding_since_reset = 0;
    result_beat = 0;
    case_next_index = 0;
    results_checked = 0;
    latency_checked = 0;
    case_loaded = 0;
    case_settings_base = -1;
    case_settings_alt = -1;
    begin
      Settings initial_settings;
      initial_settings = new;
      initial_settings.old_bound = 0;
      initial_settings.new_bound = 0;
      initial_settings.sigma2 = 'h100;
      initial_settings.mf_shift = 8;
      settings_versions.push_back(initial_settings);
    end
  end

  // case files
  logic [139:0] case_chn[CHN_LIMIT];
  logic [139:0] case_chn_alt[CHN_LIMIT];
  logic [71:0] case_smp[SMP_LIMIT];
  logic [71:0] case_res[RES_LIMIT];
  logic [71:0] case_res_alt[RES_LIMIT];
  logic [31:0] case_count[4];
  logic [15:0] case_settings[2];
  logic [15:0] case_settings_alt_values[2];
  bit case_has_alt;
  bit case_has_chn_alt;
  bit case_has_settings_alt;

  // driver queues
  logic [69:0] sample_queue[$];
  int sample_gap_queue[$];
  int sample_tag_queue[$];
  logic [139:0] channel_queue[$];
  int channel_gap_queue[$];
  int channel_tag_queue[$];
  bit sample_pause;
  bit channel_pause;
  int sample_budget;
  int channel_budget;
  bit drop_valids;
  int res_ready_percent;
  bit res_stall;
  int bus_valid_percent;
  bit bus_counting;
  logic [31:0] bus_count;

  initial begin
    smp_tvalid = 0;
    smp_tdata = 0;
    smp_tuser = 0;
    smp_tlast = 0;
    chn_valid = 0;
    chn_data = 0;
    chn_addr = 0;
    chn_last = 0;
    res_tready = 1;
    sample_pause = 0;
    channel_pause = 0;
    sample_budget = -1;
    channel_budget = -1;
    res_ready_percent = 100;
    res_stall = 0;
    bus_valid_percent = 0;
    bus_counting = 0;
    bus_count = 0;
    bus_in_lo_valid = 0;
    bus_in_hi_valid = 0;
    bus_in_lo_data = 0;
    bus_in_hi_data = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    reg_req_drive = 0;
    reg_we_drive = 0;
    reg_addr_drive = 0;
    reg_wdata_drive = 0;
  end

  // register port driver
  // A port write made inside a class task does not wake the block's
  // combinational logic in this simulator, so the task sets these copies at a
  // rising edge and the port takes them at the next falling edge.
  always @(negedge cfg_clk) begin
    reg_req <= reg_req_drive;
    reg_we <= reg_we_drive;
    reg_addr <= reg_addr_drive;
    reg_wdata <= reg_wdata_drive;
  end

  // stream drivers; a nonzero tag holds a beat until the other stream's head carries the same tag
  always @(posedge clk) begin
    bit sample_free;
    bit channel_free;
    bit sample_go;
    bit channel_go;
    bit sample_ready_to_go;
    bit channel_ready_to_go;

    sample_free = !smp_tvalid || smp_tready;
    channel_free = !chn_valid || chn_ready;
    if (smp_tvalid && smp_tready || drop_valids)
      smp_tvalid <= 0;
    if (chn_valid && chn_ready || drop_valids)
      chn_valid <= 0;

    sample_go = sample_free && !sample_pause && sample_budget != 0 && sample_queue.size() > 0;
    if (sample_go && sample_gap_queue[0] > 0) begin
      sample_gap_queue[0]--;
      sample_go = 0;
    end
    channel_go = channel_free && !channel_pause && channel_budget != 0 && channel_queue.size() > 0;
    if (channel_go && channel_gap_queue[0] > 0) begin
      channel_gap_queue[0]--;
      channel_go = 0;
    end
    sample_ready_to_go = sample_go;
    channel_ready_to_go = channel_go;
    if (sample_go && sample_tag_queue[0] != 0)
      sample_go = channel_ready_to_go && channel_tag_queue[0] == sample_tag_queue[0];
    if (channel_go && channel_tag_queue[0] != 0)
      channel_go = sample_ready_to_go && sample_tag_queue[0] == channel_tag_queue[0];

    if (sample_go) begin
      if (sample_budget > 0)
        sample_budget--;
      smp_tvalid <= 1;
      {smp_tlast, smp_tuser, smp_tdata} <= sample_queue.pop_front();
      void'(sample_gap_queue.pop_front());
      void'(sample_tag_queue.pop_front());
    end
    if (channel_go) begin
      if (channel_budget > 0)
        channel_budget--;
      chn_valid <= 1;
      {chn_last, chn_addr, chn_data} <= channel_queue.pop_front();
      void'(channel_gap_queue.pop_front());
      void'(channel_tag_queue.pop_front());
    end

    if (res_stall)
      res_tready <= 0;
    else if (res_ready_percent >= 100)
      res_tready <= 1;
    else
      res_tready <= ($urandom_range(99, 0) < res_ready_percent);
  end

  // pass-through bus driver; data is scrambled while invalid to show that it is not loaded
  always @(posedge clk) begin
    bus_count <= bus_count + 1;
    if (bus_counting) begin
      bus_in_lo_valid <= 1;
      bus_in_hi_valid <= 1;
      bus_in_lo_data <= {4{bus_count}};
      bus_in_hi_data <= {4{~bus_count}};
    end else begin
      bus_in_lo_valid <= ($urandom_range(99, 0) < bus_valid_percent);
      bus_in_hi_valid <= ($urandom_range(99, 0) < bus_valid_percent);
      bus_in_lo_data <= {$urandom, $urandom, $urandom, $urandom};
      bus_in_hi_data <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // pass-through bus checker
  logic bus_lo_valid_history[16];
  logic bus_hi_valid_history[16];
  logic [127:0] bus_lo_data_history[16];
  logic [127:0] bus_hi_data_history[16];
  bit bus_lo_known_history[16];
  bit bus_hi_known_history[16];
  longint bus_samples;
  longint bus_checked;
  logic [127:0] bus_lo_last;
  logic [127:0] bus_hi_last;
  bit bus_lo_known;
  bit bus_hi_known;

  initial begin
    bus_samples = 0;
    bus_checked = 0;
    bus_lo_known = 0;
    bus_hi_known = 0;
  end

  always @(posedge clk) begin
    int now;
    int then;
    now = int'(bus_samples % 16);
    then = int'((bus_samples + 6) % 16);
    if (bus_in_lo_valid) begin
      bus_lo_last = bus_in_lo_data;
      bus_lo_known = 1;
    end
    if (bus_in_hi_valid) begin
      bus_hi_last = bus_in_hi_data;
      bus_hi_known = 1;
    end
    bus_lo_valid_history[now] = bus_in_lo_valid;
    bus_hi_valid_history[now] = bus_in_hi_valid;
    bus_lo_data_history[now] = bus_lo_last;
    bus_hi_data_history[now] = bus_hi_last;
    bus_lo_known_history[now] = bus_lo_known;
    bus_hi_known_history[now] = bus_hi_known;
    if (bus_samples >= 10) begin
      bus_checked++;
      if (bus_out_lo_valid !== bus_lo_valid_history[then])
        fail($sformatf("bus_out_lo_valid %b, input 10 cycles earlier %b", bus_out_lo_valid, bus_lo_valid_history[then]));
      if (bus_out_hi_valid !== bus_hi_valid_history[then])
        fail($sformatf("bus_out_hi_valid %b, input 10 cycles earlier %b", bus_out_hi_valid, bus_hi_valid_history[then]));
      if (bus_lo_known_history[then] && bus_out_lo_data !== bus_lo_data_history[then])
        fail($sformatf("bus_out_lo_data %h, expected %h", bus_out_lo_data, bus_lo_data_history[then]));
      if (bus_hi_known_history[then] && bus_out_hi_data !== bus_hi_data_history[then])
        fail($sformatf("bus_out_hi_data %h, expected %h", bus_out_hi_data, bus_hi_data_history[then]));
    end
    bus_samples++;
  end

  // reset rules at the core ports
  always @(posedge clk) begin
    if (core_reset_held()) begin
      if (smp_tready !== 1'b0)
        fail("smp_tready high during a core reset or within two cycles after it");
      if (chn_ready !== 1'b0)
        fail("chn_ready high during a core reset or within two cycles after it");
      if (res_tvalid !== 1'b0)
        fail("res_tvalid high during a core reset or within two cycles after it");
    end
  end

  // ports after a core reset, in clk edges from the first that sees rst_n high
  int core_release_edge;
  int first_edge_samples;
  int first_edge_updates;
  logic smp_tready_before;

  initial begin
    core_release_edge = -1;
    first_edge_samples = 0;
    first_edge_updates = 0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      core_release_edge = -1;
    else
      core_release_edge++;

    if (core_release_edge >= 0 && core_release_edge < 3) begin
      if (smp_tready !== 1'b0)
        fail($sformatf("smp_tready high at edge %0d after rst_n rose, before edge 3", core_release_edge));
      if (chn_ready !== 1'b0)
        fail($sformatf("chn_ready high at edge %0d after rst_n rose, before edge 3", core_release_edge));
    end
    if (core_release_edge == 3) begin
      if (smp_tready !== 1'b1)
        fail("smp_tready low at edge 3 after rst_n rose, with the sample buffer emptied by the reset");
      if (chn_ready !== 1'b1)
        fail("chn_ready low at edge 3 after rst_n rose, with the hold register emptied by the reset");
      if (smp_tvalid === 1'b1)
        first_edge_samples++;
      if (chn_valid === 1'b1)
        first_edge_updates++;
    end

    // smp_tready comes back after a waiting element two edges after its admission, which is at
    // edge 18 or a whole number of slots later
    if (core_release_edge > 3 && smp_tready === 1'b1 && smp_tready_before === 1'b0
        && (core_release_edge < 20 || (core_release_edge - 20) % slot_cycles != 0))
      fail($sformatf("smp_tready high again at edge %0d after rst_n rose, not at edge 20 or a whole number of %0d-cycle slots later",
                     core_release_edge, slot_cycles));
    smp_tready_before = smp_tready;
  end

  // first edge of a core reset clears everything in flight
  always @(posedge clk) begin
    if (!rst_n && core_reset_history[0] === 1'b1) begin
      expected.delete();
      admission_waiting = 0;
      sample_beats_in_element = 0;
      result_beat = 0;
      outstanding_since_reset = 0;
      if (update_open) begin
        update_open = 0;
        open_update.closed = 1;
        open_update.closed_cycle = cycle;
        open_update.valid_after = 0;
        open_update.rows_known = 0;
      end
      first_waiting = 0;
      for (int b = 0; b < 32; b++)
        block_valid[b] = 0;
    end
  end

  // sample monitor: builds the elements that the block sees
  always @(posedge clk) begin
    if (admission_waiting && smp_tready && cycle > awaiting_admission.last_cycle && !core_reset_window()) begin
      awaiting_admission.admit_cycle = cycle;
      awaiting_admission.admit_time = $realtime;
      awaiting_admission.admit_seen = 1;
      admission_waiting = 0;
    end
    if (trace_elements && smp_tvalid && smp_tready)
      $display("cycle %0d: sample beat %0d%s%s", cycle, sample_beats_in_element, smp_tlast ? ", last" : "",
               core_reset_window() ? ", discarded by the reset" : "");
    if (smp_tvalid && smp_tready && !core_reset_window()) begin
      if (sample_beats_in_element == 0)
        element_block = smp_tuser;
      if (sample_beats_in_element < 32) begin
        element_samples[2 * sample_beats_in_element] = smp_tdata[31:0];
        element_samples[2 * sample_beats_in_element + 1] = smp_tdata[63:32];
      end
      sample_beats_in_element++;
      if (smp_tlast) begin
        if (sample_beats_in_element == 32)
          add_element();
        else if (dropped_expected < 'hffff)
          dropped_expected++;
        sample_beats_in_element = 0;
      end
    end
  end

  function automatic void add_element();
    Element element;
    element = new;
    element.number = kept_elements;
    element.block = int'(element_block);
    foreach (element_samples[a])
      element.samples[a] = element_samples[a];
    element.last_cycle = cycle;
    element.last_time = $realtime;
    element.admit_seen = 0;
    element.ready_low_mark = ready_low_edges;
    element.latency_bound = block_valid[element.block] && !update_open
      && !(first_waiting && first_waiting_block == element.block)
      && ($realtime - last_core_rise) > 60.0 * cfg_period_ns
      && ($realtime - last_cfg_rise) > 60.0 * cfg_period_ns
      && cfg_rst_n;
    if (trace_elements)
      $display("element %0d of block %0d complete at cycle %0d: valid %b open %b presented %b latency bound %b",
               kept_elements, element.block, cycle, block_valid[element.block], update_open,
               first_waiting, element.latency_bound);
    element.case_index = case_loaded ? case_next_index : -1;
    if (case_loaded)
      case_next_index++;
    kept_elements++;
    outstanding_since_reset++;
    expected.push_back(element);
    kept_log.push_back(element);
    awaiting_admission = element;
    admission_waiting = 1;
  endfunction

  // channel monitor: versions of every block's slice
  always @(posedge clk) begin
    int block;
    int antenna;
    if (trace_elements && chn_valid)
      $display("cycle %0d: chn_valid, ready %b, last %b, address %h, open %b presented %b", cycle, chn_ready, chn_last, chn_addr,
               update_open, first_waiting);
    if (chn_valid && !core_reset_window() && !update_open && !first_waiting) begin
      first_waiting = 1;
      if (trace_elements)
        $display("  first beat waiting at cycle %0d", cycle);
      first_waiting_block = int'(chn_addr[7:3]);
      first_waiting_cycle = cycle;
    end
    if (chn_valid && chn_ready && !core_reset_window()) begin
      if (!update_open) begin
        Update update;
        update = new;
        update.block = int'(chn_addr[7:3]);
        update.presented_cycle = first_waiting ? first_waiting_cycle : cycle;
        update.accepted_cycle = cycle;
        update.beats = 0;
        update.closed = 0;
        block_states[update.block]++;
        update.state = block_states[update.block];
        updates.push_back(update);
        open_update = update;
        update_open = 1;
        first_waiting = 0;
      end
      block = int'(chn_addr[7:3]);
      antenna = 8 * int'(chn_addr[10:8]) + int'(chn_addr[2:0]);
      shadow[block][antenna] = chn_data;
      shadow_known[block][antenna] = 1;
      open_update.beats++;
      if (chn_last) begin
        open_update.closed = 1;
        open_update.closed_cycle = cycle;
        if (open_update.beats == 64)
          block_valid[open_update.block] = 1;
        open_update.valid_after = block_valid[open_update.block];
        open_update.rows_known = 1;
        for (int a = 0; a < 64; a++) begin
          open_update.rows[a] = shadow[open_update.block][a];
          if (!shadow_known[open_update.block][a])
            open_update.rows_known = 0;
        end
        update_open = 0;
      end
    end else if (chn_valid && chn_ready && core_reset_window()) begin
      shadow_known[int'(chn_addr[7:3])][8 * int'(chn_addr[10:8]) + int'(chn_addr[2:0])] = 0;
    end
  end

  // result monitor
  logic res_valid_before;
  logic res_ready_before;
  logic [69:0] res_before;

  always @(posedge clk) begin
    if (!res_tready)
      ready_low_edges++;
    if (res_valid_before && !res_ready_before && !core_reset_window() && core_reset_history[2] === 1'b1) begin
      if (!res_tvalid)
        fail("res_tvalid fell while res_tready was low");
      else if ({res_tlast, res_tuser, res_tdata} !== res_before)
        fail("res_tdata, res_tuser or res_tlast changed while res_tready was low");
    end
    res_valid_before = res_tvalid;
    res_ready_before = res_tready;
    res_before = {res_tlast, res_tuser, res_tdata};

    if (res_tvalid && res_tready && !core_reset_window()) begin
      if (result_beat == 0)
        outstanding_since_reset--;
      result_beats[result_beat] = {res_tlast, res_tuser, res_tdata};
      if (res_tlast !== (result_beat == 3))
        fail($sformatf("res_tlast %b on beat %0d of an element", res_tlast, result_beat));
      if (result_beat > 0 && res_tuser !== result_beats[0][68:64])
        fail("res_tuser changed within an element");
      result_beat++;
      if (result_beat == 4 || res_tlast) begin
        check_result();
        result_beat = 0;
      end
    end
  end

  // four places and the sample buffer; an element counts until its first result beat has left,
  // because the specification does not say whether a place frees at the first or the last beat
  always @(negedge clk)
    if (outstanding_since_reset > 5)
      fail($sformatf("%0d complete elements with no result beat out, more than the result buffer and the sample buffer allow",
                     outstanding_since_reset));

  function automatic bit same_estimate(logic [31:0] estimate[8], int block);
    for (int j = 0; j < 4; j++)
      if (result_beats[j] !== {j == 3, 5'(block), estimate[2 * j + 1], estimate[2 * j]})
        return 0;
    return 1;
  endfunction

  // names the slice and settings that a wrong result does match, outside the allowed windows
  function automatic void diagnose(Element element);
    slice_t rows;
    logic [31:0] estimate[8];
    foreach (updates[i]) begin
      if (updates[i].block != element.block || !updates[i].rows_known)
        continue;
      for (int a = 0; a < 64; a++)
        rows[a] = updates[i].rows[a];
      foreach (settings_versions[k]) begin
        equalize(rows, element.samples, settings_versions[k].sigma2, settings_versions[k].mf_shift, estimate);
        if (same_estimate(estimate, element.block))
          $display("  the result matches state %0d of block %0d with settings %0d (SIGMA2 %h, MF_SHIFT %0d)",
                   updates[i].state, element.block, k, settings_versions[k].sigma2, settings_versions[k].mf_shift);
      end
    end
  endfunction

  function automatic void check_result();
    Element element;
    Update candidates[$];
    int state_low;
    int state_high;
    int settings_low;
    int settings_high;
    int found_state;
    int found_settings;
    bit found;
    slice_t rows;
    logic [31:0] estimate[8];
    longint latency;

    if (expected.size() == 0) begin
      fail($sformatf("result of block %0d with no element outstanding", result_beats[0][68:64]));
      return;
    end
    element = expected.pop_front();
    element.result_cycle = cycle;
    if (admission_waiting && awaiting_admission.number == element.number)
      admission_waiting = 0;
    if (!element.admit_seen) begin
      element.admit_cycle = cycle;
      element.admit_time = $realtime;
    end
    result_times.push_back(cycle);
    results_checked++;

    // channel states the element may have seen
    state_low = 0;
    state_high = 0;
    foreach (updates[i]) begin
      if (updates[i].block != element.block)
        continue;
      if (updates[i].presented_cycle <= element.last_cycle)
        state_low = updates[i].state;
      if (updates[i].accepted_cycle <= element.admit_cycle)
        state_high = updates[i].state;
    end
    foreach (updates[i])
      if (updates[i].block == element.block && updates[i].state >= state_low && updates[i].state <= state_high
          && updates[i].state >= last_state_seen[element.block] && updates[i].closed
          && updates[i].closed_cycle <= element.admit_cycle && updates[i].valid_after && updates[i].rows_known)
        candidates.push_back(updates[i]);

    // settings versions the element may have used
    settings_low = 0;
    settings_high = 0;
    foreach (settings_versions[k]) begin
      if (settings_versions[k].new_bound < element.last_time)
        settings_low = k;
      if (settings_versions[k].old_bound <= element.admit_time)
        settings_high = k;
    end
    if (settings_low < last_settings_seen)
      settings_low = last_settings_seen;

    found = 0;
    foreach (candidates[i]) begin
      for (int k = settings_low; k <= settings_high; k++) begin
        for (int a = 0; a < 64; a++)
          rows[a] = candidates[i].rows[a];
        equalize(rows, element.samples, settings_versions[k].sigma2, settings_versions[k].mf_shift, estimate);
        if (same_estimate(estimate, element.block)) begin
          found = 1;
          found_state = candidates[i].state;
          found_settings = k;
          break;
        end
      end
      if (found)
        break;
    end

    if (!found) begin
      if (candidates.size() == 0)
        fail($sformatf("element %0d of block %0d: admitted at cycle %0d or earlier, but it had to use state %0d to %0d, which was not complete and valid by then",
                       element.number, element.block, element.admit_cycle, state_low, state_high));
      else
        fail($sformatf("element %0d of block %0d: result %h %h %h %h matches no allowed slice (states %0d to %0d) and settings (%0d to %0d)",
                       element.number, element.block, result_beats[0], result_beats[1], result_beats[2], result_beats[3],
                       candidates[0].state, candidates[candidates.size() - 1].state, settings_low, settings_high));
      diagnose(element);
      if (element.case_index >= 0 && element.case_index * 4 + 3 < int'(case_count[2])) begin
        bit file_match;
        file_match = 1;
        for (int j = 0; j < 4; j++)
          if (result_beats[j] !== case_res[element.case_index * 4 + j][69:0])
            file_match = 0;
        if (file_match)
          fail("the result equals res.hex but not the bench's arithmetic");
      end
      return;
    end
    last_state_seen[element.block] = found_state;
    last_settings_seen = found_settings;

    // case file agreement
    if (element.case_index >= 0) begin
      bit alternative;
      bit exact_version;
      alternative = found_state > case_state_base[element.block] || (case_settings_alt >= 0 && found_settings >= case_settings_alt);
      exact_version = !(case_settings_alt >= 0 && found_settings > case_settings_base && found_settings < case_settings_alt);
      if (element.case_index * 4 + 3 >= int'(case_count[2]))
        fail($sformatf("element %0d has no line in res.hex", element.case_index));
      else if (exact_version)
        for (int j = 0; j < 4; j++) begin
          logic [71:0] line;
          line = alternative ? case_res_alt[element.case_index * 4 + j] : case_res[element.case_index * 4 + j];
          if (alternative && !case_has_alt)
            fail("an element used a new version but the case has no res_alt.hex");
          else if (result_beats[j] !== line[69:0] || line[71:70] != 0)
            fail($sformatf("element %0d beat %0d: %h, %s has %h", element.case_index, j, result_beats[j],
                           alternative ? "res_alt.hex" : "res.hex", line));
        end
    end

    // latency bound
    latency = cycle - element.last_cycle;
    if (trace_elements)
      $display("element %0d of block %0d: result at cycle %0d, %0d cycles after its last sample beat, state %0d, settings %0d",
               element.number, element.block, cycle, latency, found_state, found_settings);
    if (element.latency_bound && element.ready_low_mark == ready_low_edges) begin
      bit update_met;
      update_met = 0;
      foreach (updates[i])
        if (updates[i].block == element.block && updates[i].presented_cycle >= element.last_cycle)
          update_met = 1;
      if (first_waiting && first_waiting_block == element.block)
        update_met = 1;
      if (!update_met) begin
        latency_checked++;
        if (latency > 12 * slot_cycles) begin
          fail($sformatf("element %0d of block %0d left %0d cycles after its last sample beat, more than 12 slots (%0d)",
                         element.number, element.block, latency, 12 * slot_cycles));
        end
      end
    end
  endfunction

  // register port rules
  logic reg_req_before;
  logic reg_ack_sampled;
  logic [31:0] reg_rdata_sampled;
  realtime reg_ack_time;
  logic reg_ack_before;
  bit reg_read_acked;
  logic [31:0] reg_rdata_acked;

  always @(posedge cfg_clk) begin
    if (trace_registers)
      $display("cfg %0d: req %b we %b addr %h wdata %h | ack %b rdata %h", cfg_cycle, reg_req, reg_we, reg_addr, reg_wdata,
               reg_ack, reg_rdata);
    if (cfg_port_judged) begin
      if (!reg_ack && reg_rdata !== 32'd0)
        fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
      if (cfg_reset_history[1] !== 1'b1 && reg_ack !== 1'b0)
        fail("reg_ack high during a configuration reset");
      if (reg_ack && !reg_ack_before && !reg_req_before)
        fail("reg_ack rose with no request");

      // read data holds for as long as reg_ack is high, also after reg_req falls
      if (reg_ack && reg_ack_before && reg_read_acked && reg_rdata !== reg_rdata_acked)
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", reg_rdata_acked, reg_rdata));
    end
    if (reg_ack && !reg_ack_before) begin
      reg_read_acked = !reg_we;
      reg_rdata_acked = reg_rdata;
    end
    reg_req_before = reg_req;
    reg_ack_before = reg_ack;
    reg_ack_sampled = reg_ack;
    reg_rdata_sampled = reg_rdata;
    reg_ack_time = $realtime;
  end

  // register port after a configuration reset, in cfg_clk edges from the first that sees cfg_rst_n high
  int cfg_release_edge;
  bit request_at_edge_two;
  int first_edge_requests;

  initial begin
    cfg_release_edge = -1;
    request_at_edge_two = 0;
    first_edge_requests = 0;
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst_n !== 1'b1)
      cfg_release_edge = -1;
    else
      cfg_release_edge++;
    if (cfg_release_edge >= 0 && cfg_release_edge < 3 && reg_ack !== 1'b0)
      fail($sformatf("reg_ack high at edge %0d after cfg_rst_n rose, before edge 3", cfg_release_edge));
    if (cfg_release_edge == 3 && request_at_edge_two) begin
      first_edge_requests++;
      if (reg_ack !== 1'b1)
        fail("a request high at edge 2 after cfg_rst_n rose has no reg_ack at edge 3");
    end
    request_at_edge_two = cfg_release_edge == 2 && reg_req === 1'b1;
  end

  // one register access at a time
  bit reg_busy;
  initial reg_busy = 0;

  // stimulus and the runs, kept in a class so that each task is compiled once
  class Runs;

    function automatic bit file_exists(string path);
      int handle;
      handle = $fopen(path, "r");
      if (handle == 0)
        return 0;
      $fclose(handle);
      return 1;
    endfunction

    function automatic bit load_case(string name);
      string folder;
      folder = {"tests/cases/", name, "/"};
      foreach (case_count[i])
        case_count[i] = 0;
      if (!file_exists({folder, "count.hex"}) || !file_exists({folder, "chn.hex"}) || !file_exists({folder, "smp.hex"})
          || !file_exists({folder, "res.hex"}) || !file_exists({folder, "settings.hex"})) begin
        fail({"case files missing in ", folder});
        return 0;
      end
      $readmemh({folder, "count.hex"}, case_count);
      if (case_count[0] > CHN_LIMIT || case_count[1] > SMP_LIMIT || case_count[2] > RES_LIMIT || case_count[3] > CHN_LIMIT) begin
        fail({"case too large for the bench: ", name});
        return 0;
      end
      $readmemh({folder, "chn.hex"}, case_chn);
      $readmemh({folder, "smp.hex"}, case_smp);
      $readmemh({folder, "res.hex"}, case_res);
      $readmemh({folder, "settings.hex"}, case_settings);
      case_has_alt = file_exists({folder, "res_alt.hex"});
      if (case_has_alt)
        $readmemh({folder, "res_alt.hex"}, case_res_alt);
      case_has_chn_alt = file_exists({folder, "chn_alt.hex"});
      if (case_has_chn_alt)
        $readmemh({folder, "chn_alt.hex"}, case_chn_alt);
      case_has_settings_alt = file_exists({folder, "settings_alt.hex"});
      if (case_has_settings_alt)
        $readmemh({folder, "settings_alt.hex"}, case_settings_alt_values);
      case_loaded = 1;
      case_next_index = 0;
      return 1;
    endfunction

    // inputs change at the falling edge and outputs are read from the copies taken at the rising edge,
    // so the task never races the block at a rising edge
    task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, input int timeout = 64);
      int waited;
      realtime ack_edge;
      while (reg_busy)
        @(negedge cfg_clk);
      reg_busy = 1;
      @(posedge cfg_clk);
      reg_we_drive = write;
      reg_addr_drive = address;
      reg_wdata_drive = data;
      reg_req_drive = 1;
      @(negedge cfg_clk);
      @(negedge cfg_clk);
      if (reg_ack_sampled)
        fail("reg_ack high in the cycle in which reg_req rose");
      waited = 1;
      while (!reg_ack_sampled && waited < timeout) begin
        @(negedge cfg_clk);
        waited++;
      end
      read_data = reg_rdata_sampled;
      ack_edge = reg_ack_time;
      if (!reg_ack_sampled) begin
        fail($sformatf("no reg_ack within %0d cycles for address %h", timeout, address));
      end else if (write) begin
        if (address == 8'h02 || address == 8'h03)
          add_settings_version(address == 8'h02 ? int'(data[15:0]) : register_sigma2,
                               address == 8'h03 ? int'(data[4:0]) : register_mf_shift, ack_edge);
      end
      @(posedge cfg_clk);
      reg_req_drive = 0;
      reg_we_drive = 0;
      @(negedge cfg_clk);
      waited = 0;
      do begin
        @(negedge cfg_clk);
        waited++;
      end while (reg_ack_sampled && waited < 3);
      if (reg_ack_sampled)
        fail("reg_ack still high two cycles after the block saw reg_req low");
      reg_busy = 0;
    endtask

    function automatic void add_settings_version(int sigma2, int mf_shift, realtime ack_edge);
      Settings version;
      version = new;
      version.old_bound = ack_edge - cfg_period_ns;
      version.new_bound = ack_edge + 16.0 * cfg_period_ns;
      version.sigma2 = sigma2;
      version.mf_shift = mf_shift;
      settings_versions.push_back(version);
      register_sigma2 = sigma2;
      register_mf_shift = mf_shift;
    endfunction

    task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
      logic [31:0] ignored;
      reg_access(1, address, data, ignored);
    endtask

    task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
      reg_access(0, address, 0, data);
    endtask

    task automatic reg_expect(input logic [7:0] address, input logic [31:0] value, input string what);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== value)
        fail($sformatf("register %h reads %h, expected %h (%s)", address, data, value, what));
    endtask

    // settings written while no element is in flight
    task automatic write_settings(input int sigma2, input int mf_shift);
      reg_write(8'h02, 32'(sigma2));
      reg_write(8'h03, 32'(mf_shift));
      wait_cfg(20);
    endtask

    task automatic wait_cycles(input int count);
      repeat (count)
        @(posedge clk);
    endtask

    task automatic wait_cfg(input int count);
      repeat (count)
        @(posedge cfg_clk);
    endtask

    // random stimulus
    function automatic logic [127:0] random_row(int amplitude);
      logic [127:0] row;
      for (int l = 0; l < 16; l++) begin
        int value;
        value = $urandom_range(2 * amplitude, 0) - amplitude;
        if (value > 127)
          value = 127;
        if (value < -128)
          value = -128;
        row[8 * l +: 8] = 8'(value);
      end
      return row;
    endfunction

    function automatic void random_slice(output slice_t rows, input int amplitude);
      for (int a = 0; a < 64; a++)
        rows[a] = random_row(amplitude);
    endfunction

    function automatic void random_samples(output logic [31:0] samples[64], input int amplitude);
      for (int a = 0; a < 64; a++) begin
        int i;
        int q;
        i = $urandom_range(2 * amplitude, 0) - amplitude;
        q = $urandom_range(2 * amplitude, 0) - amplitude;
        samples[a] = word(longint'(sat16(i)), longint'(sat16(q)));
      end
    endfunction

    // stream builders
    function automatic void queue_sample_beat(logic [69:0] beat, int gap, int tag);
      sample_queue.push_back(beat);
      sample_gap_queue.push_back(gap);
      sample_tag_queue.push_back(tag);
    endfunction

    function automatic void queue_channel_beat(logic [139:0] beat, int gap, int tag);
      channel_queue.push_back(beat);
      channel_gap_queue.push_back(gap);
      channel_tag_queue.push_back(tag);
    endfunction

    function automatic void queue_element(int block, logic [31:0] samples[64], int gap_max = 0, int tag = 0,
                                          int first_gap = 0);
      for (int j = 0; j < 32; j++)
        queue_sample_beat({j == 31, 5'(block), samples[2 * j + 1], samples[2 * j]},
                          j == 0 ? first_gap : (gap_max > 0 ? $urandom_range(gap_max, 0) : 0),
                          j == 31 ? tag : 0);
    endfunction

    function automatic void queue_raw_element(int block, int length, int gap_max = 0);
      for (int j = 0; j < length; j++)
        queue_sample_beat({j == length - 1, 5'(block), $urandom, $urandom}, gap_max > 0 ? $urandom_range(gap_max, 0) : 0, 0);
    endfunction

    function automatic void queue_update(int block, slice_t rows, int gap_max = 0, bit shuffle = 0, int tag = 0,
                                         int length = 64, int first_gap = 0);
      int order[64];
      for (int a = 0; a < 64; a++)
        order[a] = a;
      if (shuffle)
        for (int a = 63; a > 0; a--) begin
          int other;
          int held;
          other = $urandom_range(a, 0);
          held = order[a];
          order[a] = order[other];
          order[other] = held;
        end
      for (int n = 0; n < length; n++) begin
        int antenna;
        antenna = order[n % 64];
        queue_channel_beat({n == length - 1, 3'(antenna / 8), 5'(block), 3'(antenna % 8), rows[antenna]},
                           n == 0 ? first_gap : (gap_max > 0 ? $urandom_range(gap_max, 0) : 0), n == 0 ? tag : 0);
      end
    endfunction

    function automatic void queue_random_element(int block, int amplitude, int gap_max = 0, int first_gap = 0);
      logic [31:0] samples[64];
      random_samples(samples, amplitude);
      queue_element(block, samples, gap_max, 0, first_gap);
    endfunction

    function automatic bit streams_idle();
      return sample_queue.size() == 0 && !smp_tvalid && channel_queue.size() == 0 && !chn_valid;
    endfunction

    task automatic wait_streams(input int limit);
      int waited;
      waited = 0;
      while (!(sample_queue.size() == 0 && !smp_tvalid) && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= limit)
        fail($sformatf("sample stream still not accepted after %0d cycles", limit));
    endtask

    task automatic wait_channel(input int limit);
      int waited;
      waited = 0;
      while (!(channel_queue.size() == 0 && !chn_valid) && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= limit)
        fail($sformatf("channel updates still not accepted after %0d cycles", limit));
    endtask

    // waits until every element has its result and nothing else is left
    task automatic drain(input int limit);
      int waited;
      waited = 0;
      while (!(streams_idle() && expected.size() == 0 && result_beat == 0) && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= limit)
        fail($sformatf("not drained after %0d cycles: %0d samples and %0d channel beats queued, %0d results outstanding",
                       limit, sample_queue.size(), channel_queue.size(), expected.size()));
    endtask

    // reads LANES and sets the slot length
    task automatic read_lanes();
      logic [31:0] value;
      reg_read(8'h01, value);
      lanes = int'(value);
      if (lanes != 3 && lanes != 4) begin
        fail($sformatf("LANES reads %0d, not 3 or 4", lanes));
        lanes = 3;
      end
      slot_cycles = 16 * ((8 + lanes - 1) / lanes);
    endtask

    // the stimulus must reach edge 3 after the reset, or the first-cycle rule goes untested
    function automatic void check_first_edge(int samples_before, int updates_before, string what);
      if (first_edge_samples == samples_before)
        fail({"bench: no sample beat offered at edge 3 after ", what});
      if (first_edge_updates == updates_before)
        fail({"bench: no update beat offered at edge 3 after ", what});
    endfunction

    // power-up: both resets, then the flush of the pass-through bus
    task automatic power_up();
      slice_t rows;
      logic [31:0] samples[64];
      rst_n = 0;
      cfg_rst_n = 0;

      // an update and an element of block 0 wait at the ports through the reset, from its third
      // edge on, because a netlist from a random start may take a beat before the reset has acted
      wait_cycles(3);
      random_slice(rows, 60);
      queue_update(0, rows);
      random_samples(samples, 3000);
      queue_element(0, samples);
      wait_cycles(17);
      #(0.3 * period_ns);
      assertions_on = 1;
      cfg_rst_n = 1;
      #(3.0 * period_ns);
      rst_n = 1;
      wait_cfg(8);
      read_lanes();
      wait_cfg(24);
      drain(4000);
      check_first_edge(0, 0, "power-up");

      // a design that fails here would otherwise wait for the watchdog in most runs
      if (errors != 0) begin
        $display("BENCH FAIL: %0d errors at power-up in test=%s", errors, test_name);
        $finish;
      end

      // each run counts its own elements and results
      kept_elements = 0;
      results_checked = 0;
      latency_checked = 0;
      result_times.delete();
    endtask

    // loads every block that a case's channel file names
    function automatic void queue_case_channel(int gap_max);
      for (int i = 0; i < int'(case_count[0]); i++)
        queue_channel_beat(case_chn[i], gap_max > 0 ? $urandom_range(gap_max, 0) : 0, 0);
    endfunction

    function automatic void queue_case_samples(int gap_max, int first = 0, int last = -1);
      if (last < 0)
        last = int'(case_count[1]) - 1;
      for (int i = first; i <= last; i++)
        queue_sample_beat(case_smp[i][69:0], gap_max > 0 ? $urandom_range(gap_max, 0) : 0, 0);
    endfunction

    // case state bases: the states and settings that res.hex describes
    function automatic void mark_case_base();
      for (int b = 0; b < 32; b++)
        case_state_base[b] = block_states[b];
      case_settings_base = settings_versions.size() - 1;
    endfunction

    task automatic check_dropped(input string what);
      wait_cfg(12);
      reg_expect(8'h04, 32'(dropped_expected), what);
    endtask

    // closing
    task automatic finish_run(input int drain_limit = 20000);
      drain(drain_limit);
      wait_cycles(200);
      if (expected.size() != 0 || result_beat != 0)
        fail("results outstanding at the end");
      $display("test=%s seed=%0d: %0d elements kept, %0d results checked, %0d latency checks, %0d bus beats checked",
               test_name, seed, kept_elements, results_checked, latency_checked, bus_checked);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors in test=%s", errors, test_name);
      $finish;
    endtask

    // load a set of random blocks and keep their slices for later elements
    task automatic load_random_blocks(input int first, input int count, input int amplitude, input int gap_max = 0);
      slice_t rows;
      for (int b = first; b < first + count; b++) begin
        random_slice(rows, amplitude);
        queue_update(b % 32, rows, gap_max, $urandom_range(1, 0));
      end
      wait_channel(200 * count + 2000);
    endtask

    // runs

    task automatic run_workload();
      real interval;
      logic [31:0] value;
      if (!load_case("workload"))
        finish_run();
      bus_valid_percent = 60;
      write_settings(int'(case_settings[0]), int'(case_settings[1]));
      queue_case_channel(0);
      wait_channel(20000);
      mark_case_base();
      queue_case_samples(0);
      drain(60000);
      if (result_times.size() < 16)
        fail($sformatf("only %0d results for the throughput figure", result_times.size()));
      else begin
        interval = real'(result_times[result_times.size() - 1] - result_times[7]) / real'(result_times.size() - 8);
        $display("FIGURE re_interval_cycles %0.2f", interval);
        reg_read(8'h01, value);
        if (value == 3 || value == 4) begin
          $display("FIGURE lanes %0d", value);
          if (interval * real'(value) > 448.0)
            fail($sformatf("one element every %0.2f cycles at %0d lanes, more than 448/LANES", interval, value));
        end else
          fail($sformatf("no lanes figure, LANES reads %0d", value));
      end
      if (kept_elements != int'(case_count[2]) / 4)
        fail($sformatf("%0d elements kept, res.hex has %0d", kept_elements, case_count[2] / 4));
      finish_run();
    endtask

    task automatic run_core_reset();
      slice_t rows;
      logic [31:0] value;
      logic [31:0] samples[64];
      int reset_cycles;
      int dropped_before;
      int samples_before;
      int updates_before;
      bus_counting = 1;
      write_settings(int'($urandom_range(1023, 16)), 8);
      load_random_blocks(0, 8, 60, 1);

      // traffic with updates of other blocks and a busy result port
      res_ready_percent = 80;
      for (int e = 0; e < 14; e++)
        queue_random_element($urandom_range(7, 0), 3000, 1);
      for (int n = 0; n < 16; n++) begin
        random_slice(rows, 60);
        queue_update(8 + n % 4, rows, 3, 1);
      end
      wait (results_checked >= 3);

      // a result held in the result buffer by a stall when the reset comes, with later elements in flight
      res_stall = 1;
      wait_cycles(2);
      wait (res_tvalid === 1'b1);
      wait_cycles($urandom_range(40, 0));
      if (channel_queue.size() == 0)
        fail("channel updates not moving when the reset starts");
      if (res_tvalid !== 1'b1 || res_tready !== 1'b0)
        fail("bench: no result held in the result buffer when the reset starts");
      dropped_before = dropped_expected;

      // core reset alone, released between clock edges
      #(0.31 * period_ns);
      rst_n = 0;
      reset_cycles = $urandom_range(30, 12);
      fork
        begin
          wait_cfg(2);
          reg_expect(8'h02, 32'(register_sigma2), "read during a core reset");
        end
      join_none
      #(0.2 * period_ns);
      sample_queue.delete();
      sample_gap_queue.delete();
      sample_tag_queue.delete();
      channel_queue.delete();
      channel_gap_queue.delete();
      channel_tag_queue.delete();
      drop_valids = 1;
      res_stall = 0;
      wait_cycles(2);
      drop_valids = 0;
      wait_cycles(reset_cycles);

      // an access on every port in the first cycle after the reset
      random_slice(rows, 50);
      random_samples(samples, 2500);
      @(negedge clk);
      queue_update(20, rows, 0, 1);
      queue_element(20, samples);
      res_ready_percent = 100;
      samples_before = first_edge_samples;
      updates_before = first_edge_updates;
      @(posedge clk);
      #(0.3 * period_ns);
      rst_n = 1;
      fork
        begin
          wait_cfg(1);
          reg_expect(8'h03, 32'(register_mf_shift), "access after a core reset");
        end
      join_none
      wait_channel(3000);
      drain(4000);
      check_first_edge(samples_before, updates_before, "a core reset in mid-traffic");

      // blocks are invalid after the reset, so reload them before use
      load_random_blocks(0, 4, 60, 0);
      for (int e = 0; e < 8; e++)
        queue_random_element($urandom_range(3, 0), 3000, 1);
      queue_random_element(20, 3000, 0);
      drain(8000);
      reg_expect(8'h02, 32'(register_sigma2), "SIGMA2 kept through a core reset");
      check_dropped("DROPPED kept through a core reset");
      if (results_checked < 10)
        fail("too few results around the core reset");
      finish_run();
    endtask

    task automatic run_config_reset();
      int sigma2;
      int mf_shift;
      int during;
      int earlier;
      int requests_before;
      int samples_before;
      int updates_before;
      slice_t rows;
      logic [31:0] value;
      bus_valid_percent = 30;
      sigma2 = $urandom_range(4000, 700);
      mf_shift = 7;
      write_settings(sigma2, mf_shift);
      load_random_blocks(0, 6, 60, 0);
      queue_raw_element(2, 31, 1);
      queue_raw_element(3, 33, 1);
      for (int e = 0; e < 40; e++)
        queue_random_element($urandom_range(5, 0), 3000, 1);
      wait (results_checked >= 4);
      check_dropped("DROPPED before a configuration reset");

      // configuration reset held while elements keep flowing
      @(negedge cfg_clk);
      cfg_rst_n = 0;
      earlier = kept_elements;
      fork
        begin
          logic [31:0] held;
          wait_cfg(20);
          reg_access(0, 8'h02, 0, held, 400);
          if (held !== 32'h100)
            fail($sformatf("request held across a configuration reset reads SIGMA2 %h, expected the reset value", held));
        end
      join_none
      wait_cfg(150);
      during = kept_elements - earlier;
      if (during < 3)
        fail($sformatf("only %0d elements accepted during a configuration reset", during));
      begin
        Settings version;
        version = new;
        version.old_bound = $realtime + 0.3 * cfg_period_ns;
        version.new_bound = version.old_bound + 20.0 * cfg_period_ns;
        version.sigma2 = 'h100;
        version.mf_shift = 8;
        settings_versions.push_back(version);
        register_sigma2 = 'h100;
        register_mf_shift = 8;
        dropped_expected = 0;
      end
      requests_before = first_edge_requests;
      #(0.3 * cfg_period_ns);
      cfg_rst_n = 1;
      wait (!reg_busy);
      if (first_edge_requests != requests_before + 1)
        fail("bench: the request held across the configuration reset was not high at edge 2");
      reg_expect(8'h00, ID_VALUE, "ID after a configuration reset");
      reg_expect(8'h02, 32'h100, "SIGMA2 after a configuration reset");
      reg_expect(8'h03, 32'h8, "MF_SHIFT after a configuration reset");
      reg_expect(8'h04, 32'h0, "DROPPED after a configuration reset");
      wait_streams(20000);

      // the core's count restarts from zero, so the next wrong-length element reads as one
      queue_raw_element(4, 30, 1);
      wait_streams(4000);
      check_dropped("DROPPED counts again from zero after a configuration reset");

      // a short reset and a write in the first cycle after it
      @(negedge cfg_clk);
      cfg_rst_n = 0;
      for (int e = 0; e < 10; e++)
        queue_random_element($urandom_range(5, 0), 3000, 1);
      wait_cfg(6);
      begin
        Settings version;
        version = new;
        version.old_bound = $realtime + 0.5 * cfg_period_ns;
        version.new_bound = version.old_bound + 20.0 * cfg_period_ns;
        version.sigma2 = 'h100;
        version.mf_shift = 8;
        settings_versions.push_back(version);
        dropped_expected = 0;
      end
      sigma2 = $urandom_range(9000, 3000);
      requests_before = first_edge_requests;
      fork
        reg_write(8'h02, 32'(sigma2));
      join_none
      @(negedge cfg_clk);
      cfg_rst_n = 1;
      wait (reg_busy);
      wait (!reg_busy);
      if (first_edge_requests != requests_before + 1)
        fail("bench: the write after the short configuration reset was not high at edge 2");
      reg_expect(8'h02, 32'(sigma2), "write in the first cycle after a configuration reset");
      drain(30000);

      // a core reset inside a configuration reset: admission waits for the refresh
      load_random_blocks(0, 2, 60, 0);
      @(negedge cfg_clk);
      cfg_rst_n = 0;
      wait_cfg(4);
      #(0.37 * period_ns);
      rst_n = 0;
      wait_cycles(12);

      // the reloads and an element wait at the ports for the end of the core reset
      earlier = results_checked;
      samples_before = first_edge_samples;
      updates_before = first_edge_updates;
      @(negedge clk);
      for (int b = 0; b < 2; b++) begin
        random_slice(rows, 60);
        queue_update(b, rows, 0, $urandom_range(1, 0));
      end
      queue_random_element(1, 3000, 0);
      @(posedge clk);
      #(0.41 * period_ns);
      rst_n = 1;
      wait_channel(2000);
      wait_streams(2000);
      check_first_edge(samples_before, updates_before, "a core reset inside a configuration reset");
      wait_cfg(100);
      if (results_checked != earlier || !admission_waiting)
        fail("an element was admitted after a core reset while the configuration domain was still in reset");
      begin
        Settings version;
        version = new;
        version.old_bound = $realtime + 0.5 * cfg_period_ns;
        version.new_bound = version.old_bound + 20.0 * cfg_period_ns;
        version.sigma2 = 'h100;
        version.mf_shift = 8;
        settings_versions.push_back(version);
        register_sigma2 = 'h100;
        register_mf_shift = 8;
        dropped_expected = 0;
        last_settings_seen = settings_versions.size() - 1;
      end
      @(negedge cfg_clk);
      cfg_rst_n = 1;
      drain(20000);
      finish_run();
    endtask

    task automatic run_settings();
      int switch_at;
      if (!load_case("settings"))
        finish_run();
      if (!case_has_settings_alt || !case_has_alt)
        fail("the settings case needs settings_alt.hex and res_alt.hex");
      bus_valid_percent = 20;
      write_settings(int'(case_settings[0]), int'(case_settings[1]));
      queue_case_channel(0);
      wait_channel(20000);
      mark_case_base();

      // the case's elements three times over, the settings switched inside the second pass
      switch_at = $urandom_range(int'(case_count[1]) / 32 - 1, 1);
      queue_case_samples(2);
      wait_streams(20000);
      case_next_index = 0;
      drain(20000);
      case_next_index = 0;
      queue_case_samples(2);
      wait (case_next_index >= switch_at);
      reg_write(8'h02, 32'(case_settings_alt_values[0]));
      if (case_settings_alt_values[1] != case_settings[1])
        reg_write(8'h03, 32'(case_settings_alt_values[1]));
      case_settings_alt = settings_versions.size() - 1;
      wait_streams(20000);
      drain(20000);
      case_next_index = 0;
      queue_case_samples(0);
      drain(20000);
      if (last_settings_seen != case_settings_alt)
        fail("elements sent long after the write did not use the new settings");
      finish_run();
    endtask

    task automatic run_back_pressure();
      int sent;
      int accepted_before;
      longint low_since;
      bus_valid_percent = 40;
      write_settings(int'($urandom_range(600, 64)), 8);
      load_random_blocks(0, 8, 60, 0);
      sent = 0;
      for (int e = 0; e < 16; e++, sent++)
        queue_random_element($urandom_range(7, 0), 3000, 2);

      // random ready, then long stalls with bursts between them
      res_ready_percent = 50;
      wait (results_checked >= 6);
      for (int stall = 0; stall < 4; stall++) begin
        while (sample_queue.size() < 8 * 32) begin
          queue_random_element($urandom_range(7, 0), 3000, 2);
          sent++;
        end
        res_stall = 1;
        accepted_before = kept_elements;
        low_since = -1;
        for (int n = 0; n < 1500 + 400 * stall; n++) begin
          @(negedge clk);
          if (smp_tready)
            low_since = -1;
          else if (low_since < 0)
            low_since = cycle;
        end
        if (low_since < 0 || cycle - low_since < 500)
          fail("smp_tready did not stay low during a long result stall");
        if (kept_elements - accepted_before > 5)
          fail($sformatf("%0d elements accepted during a result stall", kept_elements - accepted_before));
        res_stall = 0;
        res_ready_percent = stall % 2 == 0 ? 100 : 30;
        wait_cycles(300 + 200 * stall);
        res_ready_percent = 50;
      end

      // a trickle of ready cycles keeps the result buffer at its limit while places free one by one
      while (sample_queue.size() < 12 * 32) begin
        queue_random_element($urandom_range(7, 0), 3000, 0);
        sent++;
      end
      res_ready_percent = 3;
      wait_cycles(5000);
      res_ready_percent = 25;
      drain(40000);
      if (results_checked != sent)
        fail($sformatf("%0d results of %0d elements", results_checked, sent));
      finish_run();
    endtask

    task automatic run_drain();
      bus_valid_percent = 10;
      write_settings(int'($urandom_range(900, 32)), 8);
      load_random_blocks(0, 6, 60, 0);
      res_ready_percent = 100;

      // bursts of one to six elements, each followed by silence
      for (int burst = 0; burst < 12; burst++) begin
        int count;
        count = burst < 6 ? burst + 1 : $urandom_range(6, 1);
        wait_cycles($urandom_range(63, 0));
        for (int e = 0; e < count; e++)
          queue_random_element($urandom_range(5, 0), 3000, burst % 3 == 2 ? 3 : 0, e == 0 ? 0 : $urandom_range(40, 0));
        wait_streams(8000);
        wait_cycles(12 * slot_cycles + 20);
        if (expected.size() != 0)
          fail($sformatf("%0d elements of burst %0d still without results 12 slots after the samples stopped",
                         expected.size(), burst));
        drain(2000);
      end
      if (latency_checked != results_checked)
        fail($sformatf("latency bound applied to %0d of %0d elements", latency_checked, results_checked));

      // the admission rule with spaced beats, single elements and pairs after silence
      spaced_samples();
      finish_run();
    endtask

    task automatic run_hazard();
      int switch_at;
      slice_t rows;
      logic [31:0] samples[64];
      int block;
      int earlier;
      bus_valid_percent = 20;

      // the update case: its new slice arrives while its elements are sent
      if (!load_case("update"))
        finish_run();
      if (!case_has_chn_alt || !case_has_alt)
        fail("the update case needs chn_alt.hex and res_alt.hex");
      write_settings(int'(case_settings[0]), int'(case_settings[1]));
      queue_case_channel(0);
      wait_channel(4000);
      mark_case_base();
      switch_at = $urandom_range(int'(case_count[1]) - 1, 0);
      queue_case_samples(1, 0, switch_at);
      wait_streams(8000);
      for (int i = 0; i < int'(case_count[3]); i++)
        queue_channel_beat(case_chn_alt[i], 0, 0);
      queue_case_samples(1, switch_at + 1);
      drain(8000);
      if (case_next_index != int'(case_count[2]) / 4)
        fail($sformatf("%0d elements of the update case kept, res.hex has %0d", case_next_index, case_count[2] / 4));
      case_loaded = 0;

      write_settings(int'($urandom_range(900, 32)), 8);
      load_random_blocks(0, 8, 60, 0);

      // an update's first beat and an element of its block in the same cycle; in odd trials an earlier
      // element of the block is in flight, so both wait and meet at the arbiter when it has read its rows
      for (int trial = 0; trial < 8; trial++) begin
        block = trial % 4;
        for (int e = 0; e < trial % 3; e++)
          queue_random_element(4 + e, 3000, 0);
        if (trial % 2) begin
          queue_random_element(block, 3000, 0);
          wait_streams(4000);
          wait (!admission_waiting);
        end
        random_slice(rows, 60);
        random_samples(samples, 3000);
        queue_element(block, samples, trial % 4 == 2, trial + 1, $urandom_range(30, 0));
        queue_update(block, rows, trial % 4 == 2, 1, trial + 1);
        drain(4000);
        if (last_state_seen[block] != block_states[block])
          fail($sformatf("element of block %0d presented with the update's first beat used the old slice", block));
      end

      // an update of a block whose element was just admitted waits for its rows
      for (int trial = 0; trial < 4; trial++) begin
        block = 4 + trial;
        earlier = block_states[block];
        queue_random_element(block, 3000, 0);
        wait_streams(4000);
        wait (!admission_waiting);
        random_slice(rows, 60);
        queue_update(block, rows, 0, 1);
        wait_channel(4000);
        drain(4000);
        if (last_state_seen[block] != earlier)
          fail($sformatf("element of block %0d in flight saw the update that followed its admission", block));
        queue_random_element(block, 3000, 0);
        drain(4000);
        if (last_state_seen[block] != earlier + 1)
          fail($sformatf("element of block %0d after its update used the old slice", block));
      end

      // an element of a block whose update is open waits for the update's end
      for (int trial = 0; trial < 3; trial++) begin
        block = trial;
        random_slice(rows, 60);
        queue_update(block, rows, 6, 1);
        wait (update_open && open_update.block == block);
        queue_random_element(block, 3000, 0);
        wait_channel(4000);
        drain(4000);
        if (last_state_seen[block] != block_states[block])
          fail($sformatf("element of block %0d sent during its update used the old slice", block));
      end

      // mixed traffic on four blocks with updates at random times
      for (int e = 0; e < 24; e++) begin
        queue_random_element($urandom_range(3, 0), 3000, 1, $urandom_range(60, 0));
        if (e % 4 == 1) begin
          random_slice(rows, 60);
          queue_update($urandom_range(3, 0), rows, 1, 1, 0, 64, $urandom_range(200, 0));
        end
      end
      drain(40000);
      finish_run();
    endtask

    task automatic run_extremes();
      slice_t rows;
      logic [31:0] samples[64];
      if (!load_case("extremes"))
        finish_run();
      bus_valid_percent = 20;
      write_settings(int'(case_settings[0]), int'(case_settings[1]));
      queue_case_channel(0);
      wait_channel(20000);
      mark_case_base();
      queue_case_samples(1);
      drain(20000);
      case_loaded = 0;

      // full-scale and most negative values under extreme settings
      for (int b = 0; b < 4; b++) begin
        for (int a = 0; a < 64; a++)
          case (b)
            0: rows[a] = {16{8'h80}};
            1: rows[a] = {16{8'h7f}};
            2: rows[a] = a % 2 ? {8{16'h807f}} : {8{16'h7f80}};
            default: rows[a] = '0;
          endcase
        queue_update(8 + b, rows);
      end
      wait_channel(2000);
      for (int setting = 0; setting < 4; setting++) begin
        case (setting)
          0: write_settings(0, 0);
          1: write_settings('hffff, 31);
          2: write_settings('hffff, 0);
          default: write_settings(0, 31);
        endcase
        for (int b = 0; b < 4; b++) begin
          for (int a = 0; a < 64; a++)
            samples[a] = b == 0 ? 32'h8000_8000 : (b == 1 ? 32'h7fff_7fff : (a % 3 == 0 ? 32'h8000_7fff : 32'h7fff_8000));
          queue_element(8 + b, samples);
          for (int a = 0; a < 64; a++)
            samples[a] = 32'h0;
          queue_element(8 + b, samples);
        end
        random_samples(samples, 32767);
        queue_element(8 + setting, samples);
        drain(8000);
      end

      // gamma of zero with rho above zero: slices of unit entries give u = 0 while p is small, so
      // alpha must be zero in those iterations and only the later ones move x
      for (int a = 0; a < 64; a++)
        rows[a] = {8{16'h0001}};
      queue_update(12, rows);
      for (int a = 0; a < 64; a++)
        for (int l = 0; l < 8; l++)
          rows[a][16 * l +: 16] = (a + l) % 3 == 0 ? 16'hff01 : 16'h0001;
      queue_update(13, rows);
      wait_channel(2000);
      write_settings(0, 12);
      for (int b = 12; b < 14; b++) begin
        for (int a = 0; a < 64; a++)
          samples[a] = word(192, 0);
        queue_element(b, samples);
        for (int a = 0; a < 64; a++)
          samples[a] = word(300, 0);
        queue_element(b, samples);
        random_samples(samples, 1500);
        queue_element(b, samples);
      end
      drain(8000);
      finish_run();
    endtask

    task automatic run_bus();
      int densities[6];
      bus_valid_percent = 0;
      write_settings('h100, 8);
      load_random_blocks(0, 2, 60, 0);
      for (int e = 0; e < 6; e++)
        queue_random_element($urandom_range(1, 0), 3000, 4);

      // densities from idle to full, then counting with and without gaps
      densities = '{0, 100, 50, 5, 95, 30};
      foreach (densities[i]) begin
        bus_valid_percent = densities[i];
        wait_cycles(400);
      end
      bus_counting = 1;
      wait_cycles(300);
      bus_counting = 0;
      bus_valid_percent = 0;
      wait_cycles(30);
      bus_valid_percent = 70;
      wait_cycles(300);
      if (bus_checked < 3000)
        fail("too few bus cycles checked");
      finish_run();
    endtask

    task automatic run_registers();
      logic [31:0] value;
      logic [31:0] sigma2;
      logic [31:0] mf_shift;
      logic [7:0] unused[$];

      // reset values
      reg_expect(8'h00, ID_VALUE, "ID reset value");
      reg_expect(8'h01, 32'(lanes), "LANES");
      reg_expect(8'h02, 32'h100, "SIGMA2 reset value");
      reg_expect(8'h03, 32'h8, "MF_SHIFT reset value");
      reg_expect(8'h04, 32'h0, "DROPPED reset value");

      // writable fields and masks
      reg_write(8'h02, 32'hffff_ffff);
      reg_expect(8'h02, 32'h0000_ffff, "SIGMA2 keeps bits 15:0");
      reg_write(8'h03, 32'hffff_ffff);
      reg_expect(8'h03, 32'h0000_001f, "MF_SHIFT keeps bits 4:0");
      reg_write(8'h02, 32'h5a5a_1234);
      reg_write(8'h03, 32'ha5a5_a5e6);
      reg_expect(8'h02, 32'h1234, "SIGMA2 after a write");
      reg_expect(8'h03, 32'h6, "MF_SHIFT after a write");

      // read-only registers ignore writes
      reg_write(8'h00, 32'h0);
      reg_write(8'h01, 32'hffff_ffff);
      reg_write(8'h04, 32'hffff_ffff);
      reg_expect(8'h00, ID_VALUE, "ID is read-only");
      reg_expect(8'h01, 32'(lanes), "LANES is read-only");
      reg_expect(8'h04, 32'h0, "DROPPED is read-only");

      // unused addresses
      unused = '{8'h05, 8'h06, 8'h07, 8'h08, 8'h0f, 8'h10, 8'h22, 8'h42, 8'h80, 8'h81, 8'h82, 8'h83, 8'h84, 8'hc2, 8'hfe, 8'hff};
      foreach (unused[i]) begin
        reg_write(unused[i], 32'hdead_beef);
        reg_expect(unused[i], 32'h0, "unused address");
      end
      reg_expect(8'h02, 32'h1234, "SIGMA2 unchanged by writes elsewhere");
      reg_expect(8'h03, 32'h6, "MF_SHIFT unchanged by writes elsewhere");

      // back-to-back random accesses against a copy
      sigma2 = 32'h1234;
      mf_shift = 32'h6;
      for (int n = 0; n < 120; n++) begin
        logic [7:0] address;
        logic [31:0] data;
        address = $urandom_range(5, 0);
        if ($urandom_range(3, 0) == 0)
          address = 8'($urandom);
        data = $urandom;
        if ($urandom_range(1, 0)) begin
          reg_write(address, data);
          if (address == 8'h02)
            sigma2 = {16'h0, data[15:0]};
          if (address == 8'h03)
            mf_shift = {27'h0, data[4:0]};
        end else begin
          reg_read(address, value);
          case (address)
            8'h00: if (value !== ID_VALUE) fail("ID in random accesses");
            8'h01: if (value !== 32'(lanes)) fail("LANES in random accesses");
            8'h02: if (value !== sigma2) fail($sformatf("SIGMA2 %h in random accesses, expected %h", value, sigma2));
            8'h03: if (value !== mf_shift) fail($sformatf("MF_SHIFT %h in random accesses, expected %h", value, mf_shift));
            8'h04: if (value !== 32'h0) fail("DROPPED in random accesses");
            default: if (value !== 32'h0) fail($sformatf("unused address %h reads %h", address, value));
          endcase
        end
      end

      // settings written here reach the core: one element at the last values, then the basic case
      write_settings(int'(sigma2[15:0]), int'(mf_shift[4:0]) > 12 ? 8 : int'(mf_shift[4:0]));
      load_random_blocks(5, 1, 60, 0);
      queue_random_element(5, 3000, 0);
      drain(4000);
      if (!load_case("basic"))
        finish_run();
      write_settings(int'(case_settings[0]), int'(case_settings[1]));
      queue_case_channel(0);
      wait_channel(4000);
      mark_case_base();
      queue_case_samples(0);
      drain(4000);
      if (case_next_index != int'(case_count[2]) / 4)
        fail($sformatf("%0d elements of the basic case kept, res.hex has %0d", case_next_index, case_count[2] / 4));
      finish_run();
    endtask

    task automatic run_lengths();
      int lengths[$];
      if (!load_case("lengths"))
        finish_run();
      bus_valid_percent = 20;
      write_settings(int'(case_settings[0]), int'(case_settings[1]));
      queue_case_channel(0);
      wait_channel(20000);
      mark_case_base();
      queue_case_samples(1);
      drain(20000);
      check_dropped("DROPPED after the lengths case");
      if (dropped_expected != 6)
        fail($sformatf("the lengths case gives %0d wrong-length elements, its description says 6", dropped_expected));
      case_loaded = 0;

      // more lengths around 32, with kept elements between them
      lengths = '{1, 2, 16, 30, 31, 33, 34, 63, 64, 65, 96};
      foreach (lengths[i]) begin
        queue_raw_element(i % 2 == 0 ? 0 : 31, lengths[i], i % 3);
        queue_random_element(i % 2 == 0 ? 31 : 0, 3000, i % 2);
      end
      drain(20000);
      check_dropped("DROPPED after wrong lengths");

      // a run of single-beat elements
      for (int n = 0; n < 300; n++)
        queue_raw_element(n % 32, 1);
      queue_random_element(0, 3000, 0);
      drain(20000);
      check_dropped("DROPPED after single-beat elements");
      finish_run();
    endtask

    task automatic run_reset_mid();
      slice_t rows;
      slice_t cut_rows;
      logic [31:0] samples[64];
      int earlier;
      int dropped_before;
      int samples_before;
      int updates_before;
      bus_valid_percent = 50;
      write_settings(int'($urandom_range(900, 32)), 8);
      load_random_blocks(0, 4, 60, 0);
      for (int e = 0; e < 4; e++)
        queue_random_element(e, 3000, 0);
      drain(6000);

      // an element and an update both cut by a core reset
      for (int round = 0; round < 2; round++) begin
        int element_beats;
        int update_beats;
        element_beats = round == 0 ? 12 : 31;
        update_beats = round == 0 ? 30 : 1;
        random_samples(samples, 3000);
        random_slice(cut_rows, 60);
        sample_budget = element_beats;
        channel_budget = update_beats;
        queue_element(1, samples, 1);
        queue_update(2, cut_rows, 1, 1);
        wait (sample_budget == 0 && channel_budget == 0);
        wait_cycles(round);
        dropped_before = dropped_expected;
        samples_before = first_edge_samples;
        updates_before = first_edge_updates;
        #(0.29 * period_ns);
        rst_n = 0;
        wait_cycles($urandom_range(20, 6));
        #(0.33 * period_ns);
        rst_n = 1;
        wait_cycles(1);
        sample_budget = -1;
        channel_budget = -1;

        // the remainders arrive after the reset, a short element and a short update, from edge 3
        wait_streams(4000);
        wait_channel(4000);
        check_first_edge(samples_before, updates_before, "a core reset that cuts an element and an update");
        check_dropped("the remainder of a cut element is discarded");
        if (dropped_expected != dropped_before + 1)
          fail("bench: the remainder of the cut element was not a wrong-length element");

        // block 2 stays unusable until a full update; 192 beats would read as 64 to a count that wraps at 128
        earlier = results_checked;
        random_slice(rows, 60);
        queue_update(2, rows, 0, 1, 0, round == 0 ? 192 : 65);
        load_random_blocks(0, 2, 60, 0);
        queue_random_element(2, 3000, 0);
        wait_cycles(30 * slot_cycles);
        if (results_checked != earlier)
          fail("an element of a block whose update was cut was used before a full update");
        if (expected.size() != 1)
          fail("bench: the waiting element is not outstanding");
        random_slice(rows, 60);
        queue_update(2, rows, 0, 1);
        drain(6000);
        if (results_checked != earlier + 1)
          fail("the waiting element did not finish after the full update");

        // block 3 was valid with no update open when the reset came, and waits for a full update as well
        earlier = results_checked;
        queue_random_element(3, 3000, 0);
        wait_cycles(30 * slot_cycles);
        if (results_checked != earlier)
          fail("an element of a block that was valid before the core reset was used before a full update");
        queue_update(3, rows, 0, 0);
        drain(6000);
        if (results_checked != earlier + 1)
          fail("the element of block 3 did not finish after its full update");

        // later elements align
        for (int e = 0; e < 6; e++)
          queue_random_element(e % 4, 3000, 1);
        drain(8000);
      end
      finish_run();
    endtask

    // one beat every spacing cycles from the first, the last held back by delay cycles more
    function automatic void queue_paced_element(int block, int spacing, int delay);
      logic [31:0] samples[64];
      random_samples(samples, 3000);
      for (int j = 0; j < 32; j++)
        queue_sample_beat({j == 31, 5'(block), samples[2 * j + 1], samples[2 * j]},
                          (j == 0 ? 0 : spacing - 1) + (j == 31 ? delay : 0), 0);
    endfunction

    // the falling edge before the given edge, at which the driver offers a queued beat
    task automatic wait_for_edge(input longint goal);
      do
        @(negedge clk);
      while (cycle < goal);
      if (cycle != goal)
        fail($sformatf("bench: reached edge %0d, past the aim of edge %0d", cycle, goal));
    endtask

    // slot starts lie a whole number of slots from the admission of the first element kept
    function automatic longint slot_grid();
      if (kept_log.size() == 0 || !kept_log[0].admit_seen)
        return -1;
      return kept_log[0].admit_cycle - 2;
    endfunction

    function automatic longint slot_from(longint grid, longint earliest);
      return grid + slot_cycles * ((earliest - grid + slot_cycles - 1) / slot_cycles);
    endfunction

    // A thread admits at most every sixth slot, because its element takes its slots n, n + 2 and n + 4
    // and the P1 that it runs at n + 6 leaves room for the next MF. Slot starts within four edges of
    // the last beat may take the element but need not. Each part reports its first miss and a count.
    function automatic void check_admissions(int first, int last, string part);
      longint grid;
      longint slots[$];
      int misses;
      grid = slot_grid();
      if (grid < 0) begin
        fail("bench: no admission seen to place the slot grid");
        return;
      end
      misses = 0;
      for (int k = 0; k <= last && k < kept_log.size(); k++) begin
        Element element;
        longint admitted;
        longint required;
        bit early;
        element = kept_log[k];
        admitted = element.admit_cycle - 2;
        // an admission off the grid stays out of the thread history
        if (!element.admit_seen || (admitted - grid) % slot_cycles != 0) begin
          slots.push_back(-100);
          if (k >= first) begin
            misses++;
            if (misses == 1)
              fail($sformatf("%s: element %0d of block %0d has smp_tready high again at edge %0d, not two edges after a slot start",
                             part, element.number, element.block, element.admit_cycle));
          end
          continue;
        end
        slots.push_back((admitted - grid) / slot_cycles);
        if (k < first)
          continue;

        required = -1;
        early = 0;
        for (longint start = slot_from(grid, element.last_cycle + 1); required < 0; start += slot_cycles) begin
          longint slot;
          bit free;
          int holding;
          slot = (start - grid) / slot_cycles;
          free = 1;
          holding = 0;
          for (int j = 0; j < k; j++) begin
            if (slots[j] == slot || slots[j] == slot - 2 || slots[j] == slot - 4)
              free = 0;
            if (kept_log[j].admit_cycle - 2 < start && kept_log[j].result_cycle >= start)
              holding++;
          end
          if (!free)
            continue;
          if (start >= element.last_cycle + 5 && holding >= 4)
            fail($sformatf("%s: four elements hold result places at the slot start at edge %0d", part, start));
          if (start >= element.last_cycle + 5)
            required = start;
          else if (start == admitted)
            early = 1;
        end
        if (admitted != required && !early) begin
          misses++;
          if (misses == 1)
            fail($sformatf("%s: element %0d of block %0d has its last sample beat at edge %0d and is admitted at edge %0d, not at the free slot start at edge %0d",
                           part, element.number, element.block, element.last_cycle, admitted, required));
        end
      end
      if (misses > 1)
        fail($sformatf("%s: %0d of %0d elements not admitted at the first free slot start after their last beat", part, misses,
                       last - first + 1));
      $display("%s: %0d elements, %0d admitted at the first free slot start after their last beat", part, last - first + 1,
               last - first + 1 - misses);
    endfunction

    // admission at the first free slot start once an element is complete
    task automatic spaced_samples();
      int first;
      int single_first;
      int pair_first;
      int spacing;
      int reach;
      int intervals_missed;
      int aim_misses;
      int slot_misses;
      longint grid;
      longint target;
      int leads[$];
      longint aims[$];
      longint slot_aims[$];
      drain(4000);
      first = kept_log.size();

      // beats spaced so that each element completes in the slot before the other thread's next one
      spacing = lanes == 3 ? 4 : 2;
      for (int e = 0; e < 24; e++)
        queue_paced_element($urandom_range(3, 0), spacing, 0);
      drain(24 * 6 * slot_cycles);
      intervals_missed = 0;
      for (int k = first + 1; k < kept_log.size(); k++)
        if (kept_log[k].admit_cycle - kept_log[k - 1].admit_cycle != 3 * slot_cycles) begin
          intervals_missed++;
          if (intervals_missed == 1)
            fail($sformatf("spaced elements %0d and %0d admitted %0d cycles apart, not three slots (%0d)",
                           kept_log[k - 1].number, kept_log[k].number, kept_log[k].admit_cycle - kept_log[k - 1].admit_cycle,
                           3 * slot_cycles));
        end
      if (intervals_missed > 1)
        fail($sformatf("%0d of %0d intervals between spaced elements other than three slots", intervals_missed,
                       kept_log.size() - first - 1));
      if (kept_log.size() - first >= 2)
        $display("spaced samples: %0d elements, one every %0.1f cycles, three slots are %0d cycles", kept_log.size() - first,
                 real'(kept_log[kept_log.size() - 1].admit_cycle - kept_log[first].admit_cycle) / real'(kept_log.size() - first - 1),
                 3 * slot_cycles);
      grid = slot_grid();
      if (grid < 0) begin
        fail("bench: no admission seen to place the slot grid");
        finish_run();
      end

      // Single elements have the last beat 5 to 34 edges before a slot start. They are five slots apart,
      // so that the thread of that slot is idle and the slot before it is taken. The first of them, at
      // 20 edges, takes the slot before the second.
      for (int lead = 5; lead <= 34; lead++)
        leads.push_back(lead);
      for (int i = leads.size() - 1; i > 0; i--) begin
        int other;
        int held;
        other = $urandom_range(i, 0);
        held = leads[i];
        leads[i] = leads[other];
        leads[other] = held;
      end
      leads.push_front(20);
      single_first = kept_log.size();
      target = slot_from(grid, cycle + 3 * slot_cycles);
      foreach (leads[i]) begin
        wait_for_edge(target - leads[i] - 32);
        queue_paced_element($urandom_range(3, 0), 1, 0);
        aims.push_back(target - leads[i]);
        slot_aims.push_back(target);
        target += 5 * slot_cycles;
      end
      drain(8000);

      // After an idle period two elements follow each other. The second completes before the first slot
      // of the other thread that it can reach, one slot after the first at three lanes and three at four.
      reach = 1;
      while (reach * slot_cycles < 38)
        reach += 2;
      leads = '{5, reach * slot_cycles - 33, $urandom_range(reach * slot_cycles - 33, 5), $urandom_range(reach * slot_cycles - 33, 5)};
      pair_first = kept_log.size();
      foreach (leads[i]) begin
        int lead;
        drain(8000);
        target = slot_from(grid, cycle + 3 * slot_cycles);
        lead = $urandom_range(slot_cycles - 5 < 34 ? slot_cycles - 5 : 34, 5);
        wait_for_edge(target - lead - 32);
        queue_paced_element($urandom_range(3, 0), 1, 0);
        queue_paced_element($urandom_range(3, 0), 1, reach * slot_cycles - 33 - leads[i]);
        aims.push_back(target - lead);
        aims.push_back(target + reach * slot_cycles - leads[i]);
        slot_aims.push_back(target);
        slot_aims.push_back(target + reach * slot_cycles);
      end
      drain(8000);

      // the aims hold only while smp_tready is high whenever a beat is offered
      if (kept_log.size() != pair_first + 8)
        fail($sformatf("%0d elements kept, the run sent %0d", kept_log.size() - first, pair_first + 8 - first));
      aim_misses = 0;
      slot_misses = 0;
      foreach (aims[i]) begin
        Element element;
        if (single_first + i >= kept_log.size())
          break;
        element = kept_log[single_first + i];
        if (element.last_cycle != aims[i]) begin
          aim_misses++;
          if (aim_misses == 1)
            fail($sformatf("element %0d: last sample beat at edge %0d, the run aimed it at edge %0d", element.number,
                           element.last_cycle, aims[i]));
        end else if (element.admit_cycle - 2 != slot_aims[i]) begin
          slot_misses++;
          if (slot_misses == 1)
            fail($sformatf("element %0d: last sample beat %0d edges before the slot start at edge %0d, but smp_tready high again at edge %0d, not %0d",
                           element.number, slot_aims[i] - aims[i], slot_aims[i], element.admit_cycle, slot_aims[i] + 2));
        end
      end
      if (aim_misses > 1)
        fail($sformatf("%0d of %0d elements with their last beat off the edge that the run aimed at", aim_misses, aims.size()));
      if (slot_misses > 1)
        fail($sformatf("%0d of %0d single and paired elements not admitted at the slot start that the run aimed at", slot_misses,
                       aims.size()));
      check_admissions(first, single_first - 1, "spaced samples");
      check_admissions(single_first, pair_first - 1, "single elements");
      check_admissions(pair_first, kept_log.size() - 1, "idle pairs");
    endtask

    task automatic run_spaced_samples();
      bus_valid_percent = 20;
      write_settings(int'($urandom_range(900, 32)), 8);
      load_random_blocks(0, 4, 60, 0);
      spaced_samples();
      finish_run();
    endtask

  endclass

  Runs runs;

  // run selection
  initial begin
    errors = 0;
    rst_n = 0;
    cfg_rst_n = 0;
    #0;
    $display("test=%s seed=%0d period_ns=%0.3f", test_name, seed, period_ns);
    runs = new;
    runs.power_up();
    case (test_name)
      "workload": runs.run_workload();
      "core_reset": runs.run_core_reset();
      "config_reset": runs.run_config_reset();
      "settings": runs.run_settings();
      "back_pressure": runs.run_back_pressure();
      "drain": runs.run_drain();
      "hazard": runs.run_hazard();
      "extremes": runs.run_extremes();
      "bus": runs.run_bus();
      "registers": runs.run_registers();
      "lengths": runs.run_lengths();
      "reset_mid": runs.run_reset_mid();
      "spaced_samples": runs.run_spaced_samples();
      default: begin
        fail({"unknown test ", test_name});
        runs.finish_run();
      end
    endcase
  end

endmodule
