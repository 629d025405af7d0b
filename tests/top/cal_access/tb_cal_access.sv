`timescale 1ns/1ps
// Top-level bench of AXI calibration accesses beside the engine's pair starts and pair ends.
module tb_cal_access;

  localparam int NUM_PIXELS = 512;
  localparam int NUM_PAIRS = 256;
  localparam int VIEWS = 2;
  localparam int FRAME_WORDS = 2048;
  localparam int CAL_WORDS = 64 * NUM_PIXELS;
  localparam int PAIR_CYCLES = 384;
  localparam int AXI_TIMEOUT_CYCLES = 4000;
  localparam int SPAN = 12;                  // offsets -SPAN to +SPAN around each pair start or end
  localparam int OFFSETS = 2 * SPAN + 1;
  localparam int MAX_TRIES = 3;
  localparam int MAX_REPORTS = 40;
  localparam int SLOT_CYCLES = PAIR_CYCLES / 192;
  localparam int PASS_CYCLES = PAIR_CYCLES / 3;

  localparam logic [1:0] OKAY = 2'b00;

  localparam logic [17:0] CTRL = 18'h00004;
  localparam logic [17:0] STATUS = 18'h00008;
  localparam logic [17:0] LOOP_STATUS = 18'h00010;
  localparam logic [17:0] PHY_CTRL = 18'h00040;
  localparam logic [17:0] PHY_CFG = 18'h00044;
  localparam logic [17:0] BASIS_BASE = 18'h01000;
  localparam logic [17:0] CAL_BASE = 18'h20000;

  localparam int STATUS_SWEEP_DONE = 2;
  localparam int STATUS_RX_READY = 3;
  localparam int STATUS_LINK_LOCKED = 4;

  localparam int WRITE = 0;
  localparam int READ = 1;

  // Line sources seen by the bench's copy of each bank's line register
  localparam int SOURCE_NONE = 0;
  localparam int SOURCE_ENGINE = 1;
  localparam int SOURCE_AXI = 2;
  localparam int SOURCE_MERGED = 3;
  localparam int SOURCE_STALE = 4;

  typedef struct {
    int kind;
    int channel;
    int offset;
    int tries;
  } item_t;

  // CLOCKS AND RESETS
  real  core_period_ns;
  logic core_clk;
  logic axi_clk;
  logic phy_refclk;
  logic core_rst_n;
  logic axi_rst_n;

  // PORTS
  logic [17:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [17:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic [63:0] m_axis_res_tdata;
  logic        m_axis_res_tvalid;
  logic        m_axis_res_tlast;
  logic        m_axis_res_tready;
  logic        phy_rxp;
  logic        phy_rxn;
  logic [15:0] scan_out;

  harissa_bde dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .axi_clk           (axi_clk),
    .axi_rst_n         (axi_rst_n),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .m_axis_res_tdata  (m_axis_res_tdata),
    .m_axis_res_tvalid (m_axis_res_tvalid),
    .m_axis_res_tlast  (m_axis_res_tlast),
    .m_axis_res_tready (m_axis_res_tready),
    .phy_refclk        (phy_refclk),
    .phy_rxp           (phy_rxp),
    .phy_rxn           (phy_rxn),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (16'h0),
    .scan_out          (scan_out)
  );

  // CASE DATA
  string       case_dir;
  logic [15:0] case_info [0:2];
  logic [15:0] basis_mem [0:95];
  logic [31:0] cal_mem [0:CAL_WORDS-1];
  logic [15:0] frame_mem [0:VIEWS*FRAME_WORDS-1];
  logic [127:0] expect_mem [0:VIEWS*NUM_PIXELS-1];
  bit          expect_seen [0:VIEWS*NUM_PIXELS-1];
  logic [63:0] inflight_plan [0:2*NUM_PIXELS-1];      // {strobe, word, data} of plan q of pixel p at 2 p + q
  logic [127:0] inflight_expect [0:6*NUM_PIXELS-1];   // result with the line new from pass k at 3 (2 p + q) + k - 1
  logic [63:0] train_plan [0:3*NUM_PIXELS-1];         // {strobe, word, data} of write i of pixel p's train at 3 p + i
  logic [127:0] train_expect [0:64*NUM_PIXELS-1];     // result of chain c of pixel p's train at 64 p + c

  // REFERENCE STORE
  logic [31:0] store [0:CAL_WORDS-1];
  logic [31:0] before_write [0:CAL_WORDS-1];
  bit          written [0:CAL_WORDS-1];
  bit          pixel_changed [0:NUM_PIXELS-1];
  bit          changed_before_view [0:NUM_PIXELS-1];   // changed before the second view started
  bit          line_listed [0:8*NUM_PIXELS-1];
  int          readback_lines [$];
  logic [31:0] last_read_data;

  // STATE
  int     errors;
  int     reports;
  longint cycle;
  int     drive_parity;
  int     k_write;                 // drive point to cal_req in the sequencer
  int     k_read;
  int     release_latency;         // tready raised to the pair start
  int     reads_checked;
  int     writes_done;
  int     changing_writes;
  int     filler_reads;

  // CHECKS
  // Each message starts with the name of its check, which counts its failures.
  int failures [string];

  task automatic fail(input string message);
    string check;
    check = message;
    for (int i = 0; i < message.len(); i++)
      if (message[i] == ":") begin
        check = message.substr(0, i - 1);
        break;
      end
    if (failures.exists(check))
      failures[check]++;
    else
      failures[check] = 1;
    errors++;
    if (reports < MAX_REPORTS)
      $error("%s", message);
    else if (reports == MAX_REPORTS)
      $display("further errors are counted, not printed");
    reports++;
  endtask

  task automatic finish_bench();
    print_summary();
    foreach (failures[check])
      $display("CHECK %s failed %0d times", check, failures[check]);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "calibration access bench failed");
    end
  endtask

  // CLOCKS
  initial begin
    core_period_ns = 1.111;
    if ($value$plusargs("period_ns=%f", core_period_ns))
      $display("core clock period %0.3f ns", core_period_ns);
    core_clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk = !axi_clk;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    phy_refclk = 1'b0;
    forever #4.0 phy_refclk = !phy_refclk;
  end

  // Cycle n runs from the n-th rising core edge to the next; everything is
  // sampled at the falling edge inside it.
  initial begin
    cycle = 0;
    forever begin
      @(posedge core_clk);
      cycle++;
    end
  end

  initial begin
    #(3.0e6);
    fail($sformatf("watchdog at %0.1f us", $realtime / 1000.0));
    finish_bench();
  end

  // The design's assertions see unreset state before the first reset.
  initial begin
    $assertoff;
    wait (core_rst_n === 1'b0 && axi_rst_n === 1'b0);
    wait (core_rst_n === 1'b1 && axi_rst_n === 1'b1);
    $asserton;
  end

  // TIMING POINTS
  task automatic core_point();
    @(negedge core_clk);
  endtask

  task automatic axi_drive_point();
    @(negedge axi_clk);
    @(negedge core_clk);
  endtask

  task automatic axi_sample_point();
    #(core_period_ns / 4.0);
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Waits for the drive point in cycle target, which must be one.
  task automatic wait_drive_cycle(input longint target, input string what);
    do
      axi_drive_point();
    while (cycle < target);
    if (cycle != target)
      fail($sformatf("%s: planned for cycle %0d, which is not a drive point (now %0d)", what, target, cycle));
  endtask

  // SEQUENCER MONITOR
  longint pair_start_cycle [$];
  longint last_pair_start;
  longint last_pair_end;
  int     pairs_started;
  longint request_cycle;
  longint start_cycle;
  bit     request_seen;
  longint engine_read_cycle [4];
  longint writeback_cycle [4];
  int     min_writeback_gap;
  int     writeback_gaps [0:8];
  int     line_source [4];
  int     pending_source [4][2];
  int     quiet_gap [2][0:SPAN];   // accesses started k cycles before a pair start
  int     quiet_ends [2];          // accesses started in the first cycle allowed after a pair end
  longint access_start_cycle [$];
  bit     access_start_write [$];
  longint pair_end_cycle [$];

  // Every line read of each view, one for each group of a ray in each pass,
  // the write-back of each pixel's in-flight write in the first view and
  // those of its train of writes in the second.
  localparam int NEVER = 4;          // outcome: the line is new from pass 1, 2 or 3, or never
  localparam int NO_MATCH = 5;
  localparam int TRAIN_WRITES = 3;
  localparam int CHAINS = 64;        // write i seen from pass 1 + (c >> 2 i) % 4 of chain c, 4 meaning never

  int     read_lead;                 // pair start to ray A's first line read
  int     select_lag;                // line read to the line's first energy select
  longint bank_read_at [4];
  longint line_read_cycle [0:VIEWS-1][0:8*NUM_PIXELS-1][0:2];
  int     line_read_count [0:VIEWS-1][0:8*NUM_PIXELS-1];
  int     watch_plan [0:NUM_PIXELS-1];        // the pixel's in-flight write, or -1
  int     watch_kind [0:NUM_PIXELS-1];
  int     watch_word [0:NUM_PIXELS-1];
  longint watch_writeback [0:NUM_PIXELS-1];
  int     watch_result [0:NUM_PIXELS-1];
  int     train_kind [0:NUM_PIXELS-1];        // the pixel's train in the second view, or -1
  longint train_writeback [0:NUM_PIXELS-1][0:TRAIN_WRITES-1];
  int     train_from [0:NUM_PIXELS-1][0:TRAIN_WRITES-1];   // pass from which the write-back makes write i seen
  int     train_result [0:NUM_PIXELS-1];      // chain that the ray's result matched, -1 for none, -2 before the result

  function automatic int train_word(input int pixel, input int write);
    return int'(train_plan[3 * pixel + write][39:32]);
  endfunction

  // The view of a line read: its pair is the last one started or, for a
  // trailing read of a view's last pair, the one before.
  function automatic int read_view(input int pair);
    int latest;
    int view;
    latest = pairs_started - 1;
    view = latest / NUM_PAIRS;
    if (latest % NUM_PAIRS < pair)
      view--;
    return view;
  endfunction

  function automatic longint nearest_pair_start(input longint at);
    longint best;
    best = -1000000;
    foreach (pair_start_cycle[i])
      if ((pair_start_cycle[i] - at) * (pair_start_cycle[i] - at) < (best - at) * (best - at))
        best = pair_start_cycle[i];
    return best;
  endfunction

  function automatic void note_gap(input int gap);
    if (gap < min_writeback_gap)
      min_writeback_gap = gap;
    if (gap <= 8)
      writeback_gaps[gap]++;
  endfunction

  initial begin
    last_pair_start = -1;
    last_pair_end = -1;
    pairs_started = 0;
    request_cycle = -1;
    start_cycle = -1;
    request_seen = 1'b0;
    min_writeback_gap = 1000;
    read_lead = -1;
    select_lag = -1;
    for (int v = 0; v < VIEWS; v++)
      for (int i = 0; i < 8 * NUM_PIXELS; i++)
        line_read_count[v][i] = 0;
    for (int p = 0; p < NUM_PIXELS; p++) begin
      watch_plan[p] = -1;
      watch_writeback[p] = -1;
      watch_result[p] = 0;
      train_kind[p] = -1;
      train_result[p] = -2;
      for (int i = 0; i < TRAIN_WRITES; i++) begin
        train_writeback[p][i] = -1;
        train_from[p][i] = 0;
      end
    end
    for (int c = 0; c < 4; c++) begin
      engine_read_cycle[c] = -1000;
      writeback_cycle[c] = -1000;
      line_source[c] = SOURCE_NONE;
      pending_source[c][0] = SOURCE_NONE;
      pending_source[c][1] = SOURCE_NONE;
    end
    forever begin
      longint n;
      core_point();
      n = cycle;
      if (core_rst_n !== 1'b1)
        continue;

      if (dut.u_seq.start_pair === 1'b1) begin
        pair_start_cycle.push_back(n);
        last_pair_start = n;
        pairs_started++;
      end
      if (dut.u_seq.pair_running === 1'b1 && dut.u_seq.pair_last === 1'b1)
        last_pair_end = n;

      if (dut.u_seq.cal_req === 1'b1 && !request_seen)
        request_cycle = n;
      request_seen = dut.u_seq.cal_req === 1'b1;
      if (dut.u_seq.cal_start === 1'b1) begin
        start_cycle = n;
        access_start_cycle.push_back(n);
        access_start_write.push_back(dut.u_seq.cal_write === 1'b1);
      end
      if (dut.u_seq.pair_running === 1'b1 && dut.u_seq.pair_last === 1'b1)
        pair_end_cycle.push_back(n);

      // Write-backs beside the engine's line reads on the same bank, counted
      // between the requests of the two macro operations.
      for (int c = 0; c < 4; c++) begin
        bit engine_read;
        bit writeback;
        engine_read = dut.u_seq.bank_read[c] === 1'b1;
        writeback = dut.u_seq.bank_cal_write[c] === 1'b1;
        if (engine_read && writeback)
          fail($sformatf("write-back: bank %0d writes back in cycle %0d, in which the engine reads a line", c, n));
        if (engine_read) begin
          engine_read_cycle[c] = n;
          note_gap(int'(n - writeback_cycle[c]));
        end
        if (writeback) begin
          writeback_cycle[c] = n;
          note_gap(int'(n - engine_read_cycle[c]));
        end
      end

      // The bench's copy of each line register's source. A macro operation
      // requested in cycle n loads the line at the end of n + 2, a merge at
      // the end of n. Selects read the line as it stands in n.
      for (int c = 0; c < 4; c++) begin
        int requested;
        if (dut.u_seq.bank_select[c] === 1'b1 && line_source[c] != SOURCE_ENGINE)
          fail($sformatf("line source: bank %0d: the engine selects in cycle %0d from a line that %s loaded",
                         c, n, source_name(line_source[c])));
        if (dut.u_seq.bank_cal_select[c] === 1'b1 && line_source[c] != SOURCE_AXI)
          fail($sformatf("line source: bank %0d: an AXI read selects in cycle %0d from a line that %s loaded",
                         c, n, source_name(line_source[c])));
        if (dut.u_seq.bank_cal_write[c] === 1'b1 && line_source[c] != SOURCE_AXI)
          fail($sformatf("line source: bank %0d: an AXI write merges in cycle %0d into a line that %s loaded",
                         c, n, source_name(line_source[c])));
        if (pending_source[c][1] != SOURCE_NONE)
          line_source[c] = pending_source[c][1];
        else if (dut.u_seq.bank_cal_write[c] === 1'b1)
          line_source[c] = SOURCE_MERGED;
        requested = SOURCE_NONE;
        if (dut.u_seq.bank_read[c] === 1'b1)
          requested = SOURCE_ENGINE;
        else if (dut.u_seq.bank_cal_read[c] === 1'b1)
          requested = SOURCE_AXI;
        else if (dut.u_seq.bank_cal_write[c] === 1'b1)
          requested = SOURCE_STALE;
        pending_source[c][1] = pending_source[c][0];
        pending_source[c][0] = requested;
      end

      // Line reads and in-flight write-backs
      for (int c = 0; c < 4; c++) begin
        if (dut.u_seq.bank_read[c] === 1'b1) begin
          int line;
          int view;
          line = 8 * (2 * int'(dut.u_seq.bank_read_word) + int'(dut.u_seq.bank_read_macro[0]))
               + 4 * int'(dut.u_seq.bank_read_macro[1]) + c;
          view = read_view(int'(dut.u_seq.bank_read_word));
          if (view < 0 || view >= VIEWS)
            fail($sformatf("line read: line %0d read in cycle %0d, outside the case's %0d views", line, n, VIEWS));
          else begin
            if (line_read_count[view][line] < 3)
              line_read_cycle[view][line][line_read_count[view][line]] = n;
            line_read_count[view][line]++;
          end
          if (c == 0 && dut.u_seq.bank_read_macro === 2'b00 && last_pair_start >= 0 && n - last_pair_start < PASS_CYCLES)
            read_lead = int'(n - last_pair_start);
          bank_read_at[c] = n;
        end
        if (dut.u_seq.bank_select[c] === 1'b1 && dut.u_seq.bank_select_energy === 2'd0)
          select_lag = int'(n - bank_read_at[c]);
        if (dut.u_seq.bank_cal_write[c] === 1'b1) begin
          int pixel;
          int word;
          pixel = int'(dut.u_seq.cal_addr[14:6]);
          word = int'(dut.u_seq.cal_addr[5:0]);
          if (watch_plan[pixel] >= 0 && watch_writeback[pixel] < 0 && word == watch_word[pixel])
            watch_writeback[pixel] = n;
          if (train_kind[pixel] >= 0)
            for (int i = 0; i < TRAIN_WRITES; i++)
              if (train_writeback[pixel][i] < 0 && word == train_word(pixel, i)) begin
                train_writeback[pixel][i] = n;
                train_from[pixel][i] = line_read_count[1][8 * pixel + word / 8] + 1;
              end
        end
      end
    end
  end

  function automatic string source_name(input int source);
    case (source)
      SOURCE_ENGINE: return "an engine read";
      SOURCE_AXI: return "an AXI access";
      SOURCE_MERGED: return "an AXI merge";
      SOURCE_STALE: return "a write-back";
      default: return "nothing";
    endcase
  endfunction

  // RESULT STREAM
  // tready changes in the middle of the low phase, after tvalid is sampled
  // there, so a beat moves at the next rising edge exactly when both were high.
  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_COUNTED = 2;   // from ready_from until release_left beats have moved
  localparam int READY_FROM = 3;      // from ready_from on

  int          ready_mode;
  longint      ready_from;
  int          release_left;
  int          stream_pixel;
  bit          beat_half;
  logic [63:0] first_beat;
  bit          last_tvalid;
  bit          last_tready;
  logic [63:0] last_tdata;
  bit          last_tlast;
  int          results_checked;
  int          results_skipped;

  initial begin
    m_axis_res_tready = 1'b0;
    ready_mode = READY_NEVER;
    ready_from = 0;
    release_left = 0;
    stream_pixel = 0;
    beat_half = 1'b0;
    last_tvalid = 1'b0;
    last_tready = 1'b0;
    results_checked = 0;
    results_skipped = 0;
    forever begin
      bit ready;
      core_point();
      if (core_rst_n !== 1'b1) begin
        m_axis_res_tready = 1'b0;
        continue;
      end
      if ($isunknown(m_axis_res_tvalid))
        fail("m_axis_res_tvalid is unknown");
      if (last_tvalid && !last_tready && (m_axis_res_tvalid !== 1'b1 || m_axis_res_tdata !== last_tdata
                                          || m_axis_res_tlast !== last_tlast))
        fail("a stream beat changed or left before it was taken");
      case (ready_mode)
        READY_ALWAYS: ready = 1'b1;
        READY_COUNTED: ready = cycle >= ready_from && release_left > 0;
        READY_FROM: ready = cycle >= ready_from;
        default: ready = 1'b0;
      endcase
      m_axis_res_tready = ready;
      if (m_axis_res_tvalid === 1'b1 && ready) begin
        if (ready_mode == READY_COUNTED)
          release_left--;
        take_beat();
      end
      last_tvalid = m_axis_res_tvalid === 1'b1;
      last_tready = ready;
      last_tdata = m_axis_res_tdata;
      last_tlast = m_axis_res_tlast;
    end
  end

  task automatic take_beat();
    if (!beat_half) begin
      if (m_axis_res_tlast !== 1'b0)
        fail($sformatf("result: pixel %0d: tlast on beat 0", stream_pixel));
      first_beat = m_axis_res_tdata;
      beat_half = 1'b1;
      return;
    end
    if (m_axis_res_tlast !== 1'b1)
      fail($sformatf("result: pixel %0d: no tlast on beat 1", stream_pixel));
    if (stream_pixel < VIEWS * NUM_PIXELS) begin
      int pixel;
      int view;
      pixel = stream_pixel % NUM_PIXELS;
      view = stream_pixel / NUM_PIXELS;
      if (view == 0 && watch_plan[pixel] >= 0)
        inflight_result(pixel, {m_axis_res_tdata, first_beat});
      else if (view == 1 && train_kind[pixel] >= 0)
        train_chain(pixel, {m_axis_res_tdata, first_beat});
      else if (view == 1 && changed_before_view[pixel])
        results_skipped++;
      else begin
        if (first_beat !== expect_mem[stream_pixel][63:0])
          fail($sformatf("result: view %0d pixel %0d beat 0: expected %h from the model, seen %h",
                         view, pixel, expect_mem[stream_pixel][63:0], first_beat));
        if (m_axis_res_tdata !== expect_mem[stream_pixel][127:64])
          fail($sformatf("result: view %0d pixel %0d beat 1: expected %h from the model, seen %h",
                         view, pixel, expect_mem[stream_pixel][127:64], m_axis_res_tdata));
      end
      expect_seen[stream_pixel] = 1'b1;
      if (!(view == 1 && changed_before_view[pixel] && train_kind[pixel] < 0))
        results_checked++;
    end
    else
      fail($sformatf("result: a ray after the last view's last pixel (%h %h)", first_beat, m_axis_res_tdata));
    stream_pixel++;
    beat_half = 1'b0;
  endtask

  function automatic string outcome_name(input int outcome);
    if (outcome == NEVER)
      return "never new";
    return $sformatf("new from pass %0d", outcome);
  endfunction

  // A ray whose line an in-flight write changed gives the model's result
  // with the new line from pass 1, 2 or 3, or never.
  task automatic inflight_result(input int pixel, input logic [127:0] seen);
    int index;
    index = 2 * pixel + watch_plan[pixel];
    watch_result[pixel] = NO_MATCH;
    for (int k = 1; k <= 3; k++)
      if (seen === inflight_expect[3 * index + k - 1])
        watch_result[pixel] = k;
    if (seen === expect_mem[pixel])
      watch_result[pixel] = NEVER;
    if (watch_result[pixel] == NO_MATCH)
      fail($sformatf("in-flight result: pixel %0d, word %0d written: %h is none of the model's results with the line new from pass 1 (%h), 2 (%h), 3 (%h) or never (%h)",
                     pixel, watch_word[pixel], seen, inflight_expect[3 * index], inflight_expect[3 * index + 1],
                     inflight_expect[3 * index + 2], expect_mem[pixel]));
  endtask

  // CHAINS
  function automatic int chain_pass(input int chain, input int write);
    return 1 + (chain >> (2 * write)) % 4;
  endfunction

  function automatic int chain_of(input int first, input int second, input int third);
    return (first - 1) + 4 * (second - 1) + 16 * (third - 1);
  endfunction

  function automatic bit in_write_order(input int chain);
    return chain_pass(chain, 0) <= chain_pass(chain, 1) && chain_pass(chain, 1) <= chain_pass(chain, 2);
  endfunction

  function automatic int seen_by(input int chain, input int pass);
    int count;
    count = 0;
    for (int i = 0; i < TRAIN_WRITES; i++)
      if (chain_pass(chain, i) <= pass)
        count++;
    return count;
  endfunction

  function automatic string chain_name(input int chain);
    string name;
    if (in_write_order(chain))
      return $sformatf("%0d, %0d and %0d writes seen in passes 1, 2 and 3", seen_by(chain, 1), seen_by(chain, 2),
                       seen_by(chain, 3));
    name = "";
    for (int i = 0; i < TRAIN_WRITES; i++)
      name = {name, i == 0 ? "" : ", ", $sformatf("write %0d ", i + 1),
              chain_pass(chain, i) == NEVER ? "never" : $sformatf("from pass %0d", chain_pass(chain, i))};
    return name;
  endfunction

  // A ray whose line took a train of writes gives the model's result for
  // one chain, and every pass must have seen the writes in their order.
  task automatic train_chain(input int pixel, input logic [127:0] seen);
    train_result[pixel] = -1;
    for (int c = 0; c < CHAINS; c++)
      if (seen === train_expect[CHAINS * pixel + c])
        train_result[pixel] = c;
    if (train_result[pixel] < 0)
      fail($sformatf("write order result: pixel %0d, words %0d, %0d and %0d written: %h is none of the model's results for the %0d ways in which whole lines can reach the three passes",
                     pixel, train_word(pixel, 0), train_word(pixel, 1), train_word(pixel, 2), seen, CHAINS));
    else if (!in_write_order(train_result[pixel]))
      fail($sformatf("write order result: pixel %0d: the result is the model's with %s, a later write seen without an earlier one",
                     pixel, chain_name(train_result[pixel])));
  endtask

  // AXI MASTER
  task automatic axi_write(input logic [17:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, input bit now = 1'b0);
    bit address_done;
    bit data_done;
    bit done;
    int n;
    address_done = 1'b0;
    data_done = 1'b0;
    done = 1'b0;
    response = 2'bxx;
    n = 0;
    while (!done) begin
      if (!now || n > 0)
        axi_drive_point();
      s_axil_awaddr = address;
      s_axil_awvalid = !address_done;
      s_axil_wdata = data;
      s_axil_wstrb = strobe;
      s_axil_wvalid = !data_done;
      s_axil_bready = 1'b1;
      axi_sample_point();
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        data_done = 1'b1;
      if (s_axil_bvalid === 1'b1) begin
        response = s_axil_bresp;
        done = 1'b1;
      end
      n++;
      if (n > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("AXI write to %h: no response after %0d cycles", address, n));
        finish_bench();
      end
    end
    axi_drive_point();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [17:0] address, output logic [31:0] data, output logic [1:0] response,
                          input bit now = 1'b0);
    bit address_done;
    bit done;
    int n;
    address_done = 1'b0;
    done = 1'b0;
    response = 2'bxx;
    data = 32'h0;
    n = 0;
    while (!done) begin
      if (!now || n > 0)
        axi_drive_point();
      s_axil_araddr = address;
      s_axil_arvalid = !address_done;
      s_axil_rready = 1'b1;
      axi_sample_point();
      if (s_axil_arvalid && s_axil_arready === 1'b1)
        address_done = 1'b1;
      if (s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        done = 1'b1;
      end
      n++;
      if (n > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("AXI read of %h: no response after %0d cycles", address, n));
        finish_bench();
      end
    end
    axi_drive_point();
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic write_ok(input logic [17:0] address, input logic [31:0] data, input string what);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== OKAY)
      fail($sformatf("%s: write of %h to %h: response %b", what, data, address, response));
  endtask

  task automatic read_register(input logic [17:0] address, output logic [31:0] data, input string what);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("%s: read of %h: response %b", what, address, response));
  endtask

  task automatic wait_status(input int bit_index, input real timeout_us, input string what);
    logic [31:0] data;
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    forever begin
      read_register(STATUS, data, what);
      if (data[bit_index] === 1'b1)
        return;
      if ($realtime > limit) begin
        fail($sformatf("%s: STATUS[%0d] not set within %0.1f us (STATUS %h)", what, bit_index, timeout_us, data));
        finish_bench();
      end
      wait_core_cycles(200);
    end
  endtask

  // CALIBRATION STORE
  // Word w of pixel p holds bins 2 (w % 2) and 2 (w % 2) + 1 of energy w / 2.
  // Its line is that of energy group w / 8, on channel (w / 8) % 4.
  function automatic logic [17:0] cal_address(input int pixel, input int word);
    return CAL_BASE + 18'(256 * pixel + 4 * word);
  endfunction

  function automatic int line_index(input int pixel, input int word);
    return 8 * pixel + word / 8;
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] value;
    for (int b = 0; b < 4; b++)
      value[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old[8*b +: 8];
    return value;
  endfunction

  function automatic logic [255:0] store_line(input int pixel, input int group);
    logic [255:0] line;
    for (int k = 0; k < 8; k++)
      line[32*k +: 32] = store[64 * pixel + 8 * group + k];
    return line;
  endfunction

  function automatic void list_line(input int line);
    if (!line_listed[line]) begin
      line_listed[line] = 1'b1;
      readback_lines.push_back(line);
    end
  endfunction

  // Direct access to the macros for loading and for the final comparison.
  // Channel c holds groups c (lo) and c + 4 (hi); the pixel half picks h0 or
  // h1, and the word is the pixel pair.
  task automatic macro_line(input int pixel, input int group, input bit load, inout logic [255:0] line);
    int word;
    word = pixel / 2;
    case ({2'(group % 4), 1'(group / 4), 1'(pixel % 2)})
      4'b00_0_0: if (load) dut.u_cal_bank0.u_sram_lo_h0.u_macro.mem[word] = line; else line = dut.u_cal_bank0.u_sram_lo_h0.u_macro.mem[word];
      4'b00_0_1: if (load) dut.u_cal_bank0.u_sram_lo_h1.u_macro.mem[word] = line; else line = dut.u_cal_bank0.u_sram_lo_h1.u_macro.mem[word];
      4'b00_1_0: if (load) dut.u_cal_bank0.u_sram_hi_h0.u_macro.mem[word] = line; else line = dut.u_cal_bank0.u_sram_hi_h0.u_macro.mem[word];
      4'b00_1_1: if (load) dut.u_cal_bank0.u_sram_hi_h1.u_macro.mem[word] = line; else line = dut.u_cal_bank0.u_sram_hi_h1.u_macro.mem[word];
      4'b01_0_0: if (load) dut.u_cal_bank1.u_sram_lo_h0.u_macro.mem[word] = line; else line = dut.u_cal_bank1.u_sram_lo_h0.u_macro.mem[word];
      4'b01_0_1: if (load) dut.u_cal_bank1.u_sram_lo_h1.u_macro.mem[word] = line; else line = dut.u_cal_bank1.u_sram_lo_h1.u_macro.mem[word];
      4'b01_1_0: if (load) dut.u_cal_bank1.u_sram_hi_h0.u_macro.mem[word] = line; else line = dut.u_cal_bank1.u_sram_hi_h0.u_macro.mem[word];
      4'b01_1_1: if (load) dut.u_cal_bank1.u_sram_hi_h1.u_macro.mem[word] = line; else line = dut.u_cal_bank1.u_sram_hi_h1.u_macro.mem[word];
      4'b10_0_0: if (load) dut.u_cal_bank2.u_sram_lo_h0.u_macro.mem[word] = line; else line = dut.u_cal_bank2.u_sram_lo_h0.u_macro.mem[word];
      4'b10_0_1: if (load) dut.u_cal_bank2.u_sram_lo_h1.u_macro.mem[word] = line; else line = dut.u_cal_bank2.u_sram_lo_h1.u_macro.mem[word];
      4'b10_1_0: if (load) dut.u_cal_bank2.u_sram_hi_h0.u_macro.mem[word] = line; else line = dut.u_cal_bank2.u_sram_hi_h0.u_macro.mem[word];
      4'b10_1_1: if (load) dut.u_cal_bank2.u_sram_hi_h1.u_macro.mem[word] = line; else line = dut.u_cal_bank2.u_sram_hi_h1.u_macro.mem[word];
      4'b11_0_0: if (load) dut.u_cal_bank3.u_sram_lo_h0.u_macro.mem[word] = line; else line = dut.u_cal_bank3.u_sram_lo_h0.u_macro.mem[word];
      4'b11_0_1: if (load) dut.u_cal_bank3.u_sram_lo_h1.u_macro.mem[word] = line; else line = dut.u_cal_bank3.u_sram_lo_h1.u_macro.mem[word];
      4'b11_1_0: if (load) dut.u_cal_bank3.u_sram_hi_h0.u_macro.mem[word] = line; else line = dut.u_cal_bank3.u_sram_hi_h0.u_macro.mem[word];
      default:   if (load) dut.u_cal_bank3.u_sram_hi_h1.u_macro.mem[word] = line; else line = dut.u_cal_bank3.u_sram_hi_h1.u_macro.mem[word];
    endcase
  endtask

  task automatic load_store();
    logic [255:0] line;
    for (int i = 0; i < CAL_WORDS; i++) begin
      store[i] = cal_mem[i];
      before_write[i] = cal_mem[i];
      written[i] = 1'b0;
    end
    for (int p = 0; p < NUM_PIXELS; p++)
      pixel_changed[p] = 1'b0;
    for (int p = 0; p < NUM_PIXELS; p++)
      for (int g = 0; g < 8; g++) begin
        line = store_line(p, g);
        macro_line(p, g, 1'b1, line);
      end
  endtask

  task automatic compare_store();
    logic [255:0] line;
    int lines_wrong;
    lines_wrong = 0;
    for (int p = 0; p < NUM_PIXELS; p++)
      for (int g = 0; g < 8; g++) begin
        macro_line(p, g, 1'b0, line);
        if (line !== store_line(p, g)) begin
          lines_wrong++;
          fail($sformatf("store: pixel %0d group %0d: expected %h, the macro holds %h", p, g, store_line(p, g), line));
        end
      end
    $display("store: %0d of %0d lines differ from the reference", lines_wrong, 8 * NUM_PIXELS);
  endtask

  // What a wrong read returned, as far as the bench can name it.
  function automatic string explain(input int pixel, input int word, input logic [31:0] data);
    int index;
    index = 64 * pixel + word;
    if (data === last_read_data)
      return "the data of the read before";
    if (written[index] && data === before_write[index])
      return "the word's value before its last write";
    for (int k = 0; k < 8; k++)
      if (k != word % 8 && data === store[64 * pixel + 8 * (word / 8) + k])
        return $sformatf("word %0d of the same line", 8 * (word / 8) + k);
    for (int d = -2; d <= 2; d++)
      if (d != 0 && pixel + d >= 0 && pixel + d < NUM_PIXELS && data === store[index + 64 * d])
        return $sformatf("the same word of pixel %0d", pixel + d);
    return "no word the bench can name";
  endfunction

  task automatic cal_write(input int pixel, input int word, input logic [31:0] data, input logic [3:0] strobe,
                           input string what, input bit now = 1'b0);
    logic [1:0] response;
    int index;
    index = 64 * pixel + word;
    request_cycle = -1;
    start_cycle = -1;
    axi_write(cal_address(pixel, word), data, strobe, response, now);
    writes_done++;
    if (response !== OKAY) begin
      fail($sformatf("cal write: %s: pixel %0d word %0d: response %b", what, pixel, word, response));
      return;
    end
    before_write[index] = store[index];
    store[index] = merge(store[index], data, strobe);
    written[index] = 1'b1;
    if (store[index] !== before_write[index]) begin
      changing_writes++;
      pixel_changed[pixel] = 1'b1;
    end
    list_line(line_index(pixel, word));
  endtask

  task automatic cal_read(input int pixel, input int word, input string what, input bit now = 1'b0,
                          input string check = "cal read");
    logic [31:0] data;
    logic [1:0] response;
    int index;
    index = 64 * pixel + word;
    request_cycle = -1;
    start_cycle = -1;
    axi_read(cal_address(pixel, word), data, response, now);
    reads_checked++;
    if (response !== OKAY)
      fail($sformatf("%s: %s: pixel %0d word %0d: response %b", check, what, pixel, word, response));
    else if (data !== store[index])
      fail($sformatf("%s: %s: pixel %0d word %0d: expected %h, seen %h (%s)",
                     check, what, pixel, word, store[index], data, explain(pixel, word, data)));
    last_read_data = data;
  endtask

  // A write that leaves the word as the reference holds it: the strobed
  // bytes carry the stored value and the others carry noise.
  task automatic cal_rewrite(input int pixel, input int word, input string what, input bit now = 1'b0);
    logic [3:0] strobe;
    logic [31:0] noise;
    logic [31:0] data;
    strobe = 4'($urandom);
    noise = $urandom;
    for (int b = 0; b < 4; b++)
      data[8*b +: 8] = strobe[b] ? store[64 * pixel + word][8*b +: 8] : noise[8*b +: 8];
    cal_write(pixel, word, data, strobe, what, now);
  endtask

  // TIMED ACCESSES
  function automatic int latency(input int kind);
    return kind == WRITE ? k_write : k_read;
  endfunction

  function automatic int pixel_near(input int pair, input int choice);
    int pixel;
    pixel = 2 * pair + choice;
    if (pixel < 0)
      pixel = pixel + 4;
    if (pixel >= NUM_PIXELS)
      pixel = pixel - 6;
    return pixel;
  endfunction

  function automatic int word_in_group(input int group);
    return 8 * group + $urandom_range(7, 0);
  endfunction

  // One access of the given kind at the drive point in cycle at. It returns
  // the cycles at which its request reached the sequencer and it started.
  task automatic timed_access(input int kind, input int pixel, input int word, input longint at, input string what,
                              output longint requested, output longint started);
    wait_drive_cycle(at, what);
    if (kind == WRITE)
      cal_rewrite(pixel, word, what, 1'b1);
    else
      cal_read(pixel, word, what, 1'b1);
    requested = request_cycle;
    started = start_cycle;
    if (requested < 0 || started < 0)
      fail($sformatf("%s: the sequencer saw no request or no start (%0d, %0d)", what, requested, started));
  endtask

  function automatic void measure_latency(input int kind, input longint at, input longint requested);
    if (kind == WRITE)
      k_write = int'(requested - at);
    else
      k_read = int'(requested - at);
  endfunction

  // FILLER TRAFFIC
  // Reads anywhere in the store, and now and then a write that changes a
  // word of a pixel whose pair ended a pair or more ago, read back at once.
  // A read waits at most about 70 cycles for its channel, so each access is
  // started only with that much room before the next timed one.
  localparam int READ_ROOM = 120;

  task automatic filler_access(input int current_pair, input longint room);
    int pixel;
    int word;
    if (room < READ_ROOM) begin
      core_point();
      return;
    end
    if (current_pair >= 2 && room >= 2 * READ_ROOM && $urandom_range(6, 0) == 0) begin
      pixel = $urandom_range(2 * (current_pair - 2) + 1, 0);
      word = $urandom_range(63, 0);
      cal_write(pixel, word, $urandom, 4'($urandom), "write to a pixel of a finished pair");
      cal_read(pixel, word, "read after a write that changed the word");
    end
    else begin
      pixel = $urandom_range(NUM_PIXELS - 1, 0);
      word = $urandom_range(63, 0);
      cal_read(pixel, word, "read while the engine runs");
    end
    filler_reads++;
  endtask

  // PHASE 1: ACCESSES BESIDE BACK-TO-BACK PAIR STARTS
  int phase1_hits [2][4][OFFSETS];

  task automatic run_phase1(inout item_t items[$], input string name);
    forever begin
      longint next_start;
      longint at;
      longint requested;
      longint started;
      int chosen;
      int pair;
      int pixel;
      int word;
      int offset;
      item_t item;

      // Next pair start and the first item that its parity allows
      next_start = last_pair_start + PAIR_CYCLES;
      while (next_start < cycle + 2 * SPAN + 40)
        next_start += PAIR_CYCLES;
      chosen = -1;
      foreach (items[i])
        if (chosen < 0 && ((next_start + items[i].offset - latency(items[i].kind) - drive_parity) % 2) == 0)
          chosen = i;
      if (chosen < 0)
        return;
      item = items[chosen];
      items.delete(chosen);
      pair = pairs_started + int'((next_start - last_pair_start) / PAIR_CYCLES) - 1;
      if (pair >= NUM_PAIRS - 2) begin
        fail($sformatf("%s: the view ended with %0d accesses still to run", name, items.size() + 1));
        return;
      end

      at = next_start + item.offset - latency(item.kind);
      while (cycle + READ_ROOM < at)
        filler_access(pairs_started - 1, at - cycle);

      pixel = pixel_near(pair, int'($urandom_range(5, 0)) - 2);
      word = word_in_group(item.channel + 4 * $urandom_range(1, 0));
      timed_access(item.kind, pixel, word, at,
                   $sformatf("%s %s on channel %0d at offset %0d of pair %0d", name,
                             item.kind == WRITE ? "rewrite" : "read", item.channel, item.offset, pair),
                   requested, started);
      if (nearest_pair_start(requested) != next_start)
        fail($sformatf("%s: no pair started at cycle %0d as planned", name, next_start));
      offset = int'(requested - next_start);
      if (offset >= -SPAN && offset <= SPAN)
        phase1_hits[item.kind][item.channel][offset + SPAN]++;
      measure_latency(item.kind, at, requested);
      if (offset != item.offset) begin
        item.tries++;
        if (item.tries < MAX_TRIES)
          items.push_back(item);
        else
          fail($sformatf("%s: offset %0d not reached in %0d tries", name, item.offset, MAX_TRIES));
      end
    end
  endtask

  // PHASE 2: ACCESSES BESIDE PAIRS THAT START FROM A QUIET ENGINE
  // The stream is stalled so that the sequencer holds between pairs. Each
  // trial lets exactly one pair start, at a cycle chosen against the first
  // access, and meets the same pair's end with a second access.
  int phase2_start_hits [2][OFFSETS];
  int phase2_end_hits [2][OFFSETS];
  int engine_pairs [$];

  // Long enough for the last pair's rays to reach the result buffer, so
  // that every beat released afterwards is already there.
  task automatic wait_engine_stopped();
    int quiet;
    quiet = 0;
    while (quiet < 80) begin
      core_point();
      quiet = (dut.u_seq.pair_running === 1'b0 && dut.u_seq.start_pair === 1'b0) ? quiet + 1 : 0;
    end
  endtask

  task automatic stall_trial(inout item_t items[$], input item_t item);
    longint first_drive;
    longint at;
    longint pair_start;
    longint pair_end;
    longint requested;
    longint started;
    int needed;
    int pairs_before;
    int pair;
    int pixel;
    int word;
    int offset;
    int start_offset;
    int end_kind;
    int end_offset;
    string what;

    needed = int'(dut.u_out.committed) - 4;
    if (needed <= 0)
      fail($sformatf("stall trial: the result buffer leaves room for a pair (%0d beats committed)", dut.u_out.committed));
    pairs_before = pairs_started;
    pair = pairs_started;
    if (pair >= NUM_PAIRS - 1) begin
      fail("stall trial: the view ended before every trial ran");
      return;
    end

    // The pair start, placed against the request of the first access
    axi_drive_point();
    first_drive = cycle;
    at = first_drive + 40;
    ready_from = at + latency(item.kind) - item.offset - release_latency;
    release_left = needed;
    ready_mode = READY_COUNTED;

    if (item.kind == WRITE) begin
      // Never the engine's own first line, so that a merged line written to
      // the wrong word shows.
      case ($urandom_range(5, 0))
        0: begin pixel = pixel_near(pair, 1); word = word_in_group(0); end
        1: begin pixel = pixel_near(pair, 0); word = word_in_group(4); end
        2: begin pixel = pixel_near(pair, 1); word = word_in_group(4); end
        3: begin pixel = pixel_near(pair, -2); word = word_in_group(0); end
        4: begin pixel = pixel_near(pair, -1); word = word_in_group(0); end
        default: begin pixel = pixel_near(pair, 2); word = word_in_group(0); end
      endcase
    end
    else begin
      pixel = pixel_near(pair, int'($urandom_range(3, 0)) - 1);
      word = word_in_group(4 * $urandom_range(1, 0));
    end
    what = $sformatf("stall trial %s on channel 0 at offset %0d of the start of pair %0d",
                     item.kind == WRITE ? "rewrite" : "read", item.offset, pair);
    timed_access(item.kind, pixel, word, at, what, requested, started);
    while (pairs_started == pairs_before) begin
      core_point();
      if (cycle > at + 400) begin
        fail({what, ": no pair started"});
        finish_bench();
      end
    end
    pair_start = pair_start_cycle[pair_start_cycle.size() - 1];
    release_latency = int'(pair_start - ready_from);
    measure_latency(item.kind, at, requested);
    start_offset = int'(requested - pair_start);
    if (start_offset >= -SPAN && start_offset <= SPAN)
      phase2_start_hits[item.kind][start_offset + SPAN]++;
    if (started <= pair_start && pair_start - started <= SPAN)
      quiet_gap[item.kind][pair_start - started]++;
    engine_pairs.push_back(pair);

    // The same pair's end. Channel 3 holds the pair's last group, which the
    // engine selects from its line until the sixth cycle after the pair's
    // last cycle.
    end_kind = item.kind == WRITE ? READ : WRITE;
    pair_end = pair_start + PAIR_CYCLES;
    at = pair_end + item.offset - latency(end_kind);
    if (((at - drive_parity) % 2) != 0)
      at++;
    end_offset = int'(at + latency(end_kind) - pair_end);
    case ($urandom_range(4, 0))
      0: begin pixel = pixel_near(pair, 0); word = word_in_group(3); end
      1: begin pixel = pixel_near(pair, 1); word = word_in_group(3); end
      2: begin pixel = pixel_near(pair, 2); word = word_in_group(3); end
      3: begin pixel = pixel_near(pair, -1); word = word_in_group(3); end
      default: begin pixel = pixel_near(pair, 0); word = word_in_group(7); end
    endcase
    what = $sformatf("stall trial %s on channel 3 at offset %0d of the end of pair %0d",
                     end_kind == WRITE ? "rewrite" : "read", end_offset, pair);
    timed_access(end_kind, pixel, word, at, what, requested, started);
    wait_engine_stopped();
    if (last_pair_end != pair_end)
      fail($sformatf("%s: the pair ended in cycle %0d, not %0d", what, last_pair_end, pair_end));
    offset = int'(requested - pair_end);
    if (offset >= -SPAN && offset <= SPAN)
      phase2_end_hits[end_kind][offset + SPAN]++;
    if (started - pair_end == 3)
      quiet_ends[end_kind]++;

    measure_latency(end_kind, at, requested);
    if (pair_start_cycle[pair_start_cycle.size() - 1] != pair_start)
      fail({what, ": a second pair started in the trial"});

    if (start_offset != item.offset) begin
      item.tries++;
      if (item.tries < MAX_TRIES)
        items.push_back(item);
      else
        fail($sformatf("stall trial: start offset %0d not reached in %0d tries", item.offset, MAX_TRIES));
    end
  endtask

  // Lets the stalled engine go on at a pair start of the given parity.
  task automatic resume_stream(input int parity);
    for (int attempt = 0; attempt < 4; attempt++) begin
      int pairs_before;
      longint pair_start;
      pairs_before = pairs_started;
      ready_from = cycle + 20;
      if (((ready_from + release_latency - parity) % 2) != 0)
        ready_from++;
      ready_mode = READY_FROM;
      while (pairs_started == pairs_before)
        core_point();
      pair_start = pair_start_cycle[pair_start_cycle.size() - 1];
      if ((pair_start % 2) == parity)
        return;
      release_latency = int'(pair_start - ready_from);
      ready_mode = READY_NEVER;
      wait_engine_stopped();
    end
    fail("the stream could not be resumed at the wanted pair-start parity");
  endtask

  // PHASE 3: WRITES THAT CHANGE A WORD WHILE ITS RAY IS IN FLIGHT
  // Each write changes one word of a pixel whose ray is about to start or is
  // running, and is placed against the ray's reads of the written line, one
  // in each pass. A directed write lands between the pass-1 and pass-2 reads,
  // either from the middle of that gap or requested while the ray still
  // selects from its pass-1 line (a word of the line's last energy, so that
  // a write merged into that line too early shows). The others are aimed
  // close to one of the three reads or anywhere around the ray.
  localparam int BETWEEN = 0;
  localparam int BESIDE = 1;
  localparam int ANYWHERE = 2;
  localparam int DIRECTED_EACH = 4;
  localparam int ANYWHERE_MAX = 80;

  typedef struct {
    int kind;
    int ray;
    int read;      // the line read aimed at, 1 to 3
    int delta;     // request cycle against that read
    int tries;
  } inflight_t;

  longint watch_first_read [0:NUM_PIXELS-1];

  function automatic int line_read_slot(input int ray, input int group);
    if (ray == 0)
      return 4 * group;
    return group == 0 ? 31 : 32 + 4 * group;
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      BETWEEN: return "write between passes 1 and 2";
      BESIDE: return "write beside the pass-1 line read";
      default: return "in-flight write";
    endcase
  endfunction

  task automatic run_phase3();
    inflight_t items [$];
    for (int i = 0; i < DIRECTED_EACH; i++) begin
      items.push_back('{BESIDE, i % 2, 1, int'($urandom_range(6, 0)) - 4, 0});
      items.push_back('{BETWEEN, i % 2, 1, 50 + int'($urandom_range(20, 0)), 0});
    end
    for (int i = 0; i < ANYWHERE_MAX; i++)
      if (i % 2 == 0)
        items.push_back('{ANYWHERE, int'($urandom_range(1, 0)), 1 + int'($urandom_range(2, 0)),
                          int'($urandom_range(44, 0)) - 30, 0});
      else
        items.push_back('{ANYWHERE, int'($urandom_range(1, 0)), 1, int'($urandom_range(2 * PASS_CYCLES + 140, 0)) - 80, 0});
    if (read_lead < 0 || select_lag < 0) begin
      fail("in-flight plan: no line read of a pair start was seen");
      return;
    end

    while (items.size() > 0) begin
      inflight_t item;
      longint start;
      longint at;
      longint first_read;
      longint requested;
      int pair;
      int pixel;
      int plan;
      int index;
      int word;
      int line;
      bit landed;
      string what;

      // The first pair whose pixel is free and whose request is still ahead
      item = items.pop_front();
      plan = item.kind == BESIDE ? 1 : 0;
      start = last_pair_start;
      forever begin
        pair = pairs_started - 1 + int'((start - last_pair_start) / PAIR_CYCLES);
        pixel = 2 * pair + item.ray;
        index = 2 * pixel + plan;
        word = int'(inflight_plan[index][39:32]);
        first_read = start + read_lead + SLOT_CYCLES * line_read_slot(item.ray, word / 8);
        at = first_read + PASS_CYCLES * (item.read - 1) + item.delta - k_write;
        if (((at - drive_parity) % 2) != 0)
          at++;
        if (pair >= NUM_PAIRS - 2 || (watch_plan[pixel] < 0 && at > cycle + 16))
          break;
        start += PAIR_CYCLES;
      end
      if (pair >= NUM_PAIRS - 2) begin
        items.push_front(item);
        foreach (items[i])
          if (items[i].kind != ANYWHERE)
            fail($sformatf("in-flight plan: the view ended before the %s of ray %0d", kind_name(items[i].kind), items[i].ray));
        return;
      end

      while (cycle + READ_ROOM < at)
        filler_access(pairs_started - 1, at - cycle);
      if (pixel_changed[pixel])
        fail($sformatf("in-flight plan: pixel %0d was changed before its in-flight write", pixel));
      watch_plan[pixel] = plan;
      watch_kind[pixel] = item.kind;
      watch_word[pixel] = word;
      watch_first_read[pixel] = first_read;
      what = $sformatf("%s to pixel %0d word %0d, request planned %0d cycles from the pass-%0d line read",
                       kind_name(item.kind), pixel, word, item.delta, item.read);
      wait_drive_cycle(at, what);
      cal_write(pixel, word, inflight_plan[index][31:0], inflight_plan[index][43:40], what, 1'b1);
      requested = request_cycle;
      if (item.kind == ANYWHERE)
        continue;

      // A directed write must have written back after the pass-1 read and
      // before the pass-2 read; one beside the read must also have reached
      // the sequencer by the line's first energy select.
      line = 8 * pixel + word / 8;
      landed = watch_writeback[pixel] >= 0 && line_read_count[0][line] == 1
            && watch_writeback[pixel] > line_read_cycle[0][line][0];
      if (item.kind == BESIDE)
        landed = landed && requested >= line_read_cycle[0][line][0] - 8 && requested <= line_read_cycle[0][line][0] + select_lag;
      if (!landed) begin
        watch_kind[pixel] = ANYWHERE;
        item.tries++;
        if (item.tries < MAX_TRIES)
          items.push_front(item);
        else
          fail($sformatf("in-flight plan: %s not placed in %0d tries", what, MAX_TRIES));
      end
    end
  endtask

  // Every in-flight write against the ray's line reads: a write-back after
  // k of them makes the line new from pass k + 1, and the result must be
  // the model's for that pass.
  task automatic check_inflight();
    int outcomes [3][1:NEVER];
    int total;
    int agreed;
    total = 0;
    agreed = 0;
    for (int kind = 0; kind < 3; kind++)
      for (int k = 1; k <= NEVER; k++)
        outcomes[kind][k] = 0;
    for (int p = 0; p < NUM_PIXELS; p++) begin
      int line;
      int outcome;
      if (watch_plan[p] < 0)
        continue;
      total++;
      line = 8 * p + watch_word[p] / 8;
      if (line_read_count[0][line] != 3) begin
        fail($sformatf("in-flight pass: pixel %0d: %0d reads of the written line, not 3", p, line_read_count[0][line]));
        continue;
      end
      if (watch_writeback[p] < 0) begin
        fail($sformatf("in-flight pass: pixel %0d: the write to word %0d never wrote back", p, watch_word[p]));
        continue;
      end
      if (line_read_cycle[0][line][0] != watch_first_read[p])
        fail($sformatf("in-flight plan: pixel %0d: the line's pass-1 read came in cycle %0d, planned for %0d",
                       p, line_read_cycle[0][line][0], watch_first_read[p]));
      if (watch_result[p] == 0) begin
        fail($sformatf("in-flight plan: pixel %0d: the ray's result had left before its write was planned", p));
        continue;
      end
      outcome = 1;
      for (int j = 0; j < 3; j++)
        if (line_read_cycle[0][line][j] < watch_writeback[p])
          outcome++;
      outcomes[watch_kind[p]][outcome]++;
      if (watch_result[p] == outcome)
        agreed++;
      else if (watch_result[p] != NO_MATCH)
        fail($sformatf("in-flight pass: pixel %0d (%s): the write-back in cycle %0d against the line reads in cycles %0d, %0d and %0d makes the line %s, but the result is the model's with the line %s",
                       p, kind_name(watch_kind[p]), watch_writeback[p], line_read_cycle[0][line][0], line_read_cycle[0][line][1],
                       line_read_cycle[0][line][2], outcome_name(outcome), outcome_name(watch_result[p])));
    end
    for (int kind = 0; kind < 3; kind++) begin
      string name;
      case (kind)
        BETWEEN: name = "writes between passes 1 and 2 from mid-gap";
        BESIDE: name = "writes between passes 1 and 2 beside the pass-1 line read";
        default: name = "writes at other times";
      endcase
      $display("in-flight %s, line new from pass 1, 2, 3, never: %0d %0d %0d %0d",
               name, outcomes[kind][1], outcomes[kind][2], outcomes[kind][3], outcomes[kind][NEVER]);
    end
    $display("in-flight writes: %0d checked, %0d results as the write-back against the ray's line reads gives",
             total, agreed);

    // Directed writes that landed as planned; the others were counted as written at other times.
    for (int kind = BETWEEN; kind <= BESIDE; kind++) begin
      int landed;
      landed = 0;
      for (int k = 1; k <= NEVER; k++)
        landed += outcomes[kind][k];
      if (landed != DIRECTED_EACH || outcomes[kind][2] != DIRECTED_EACH)
        fail($sformatf("in-flight plan: %s: %0d of %0d landed as planned, %0d of them new from pass 2",
                       kind_name(kind), landed, DIRECTED_EACH, outcomes[kind][2]));
    end
  endtask

  // PHASE 4: SEVERAL WRITES TO ONE LINE OF A RAY IN FLIGHT
  // In the second view, trains of three writes change words of one line of
  // a ray: both words of the line's last energy, then a word of another
  // energy. One directed train is aimed at each of the 20 orders that the
  // rule allows, its writes placed in the gaps before the line's reads (or
  // after the last) that they must first reach. Bursts run back to back
  // across one read, and a train beside a read starts while the ray still
  // selects from that line. The rest start anywhere around the ray, with
  // gaps of up to two passes.
  localparam int ORDER = 0;
  localparam int BURST = 1;
  localparam int TRAIN_BESIDE = 2;
  localparam int SCATTER = 3;
  localparam int ORDERS = 20;
  localparam int BURST_EACH = 2;           // across each of the three reads
  localparam int TRAIN_BESIDE_EACH = 2;    // beside the reads of passes 1 and 2
  localparam int SCATTER_MAX = 120;

  // A gap's first write is requested 10 to 18 cycles after the read that
  // opens the gap, so that three writes on the channel's next windows all
  // write back before the read that ends it.
  localparam int GAP_LEAD = 118;

  typedef struct {
    int kind;
    int ray;
    int read;      // burst and beside: the line read aimed at; order: the chain aimed at
    int delta;     // request against the read aimed at, or of a gap's first write against GAP_LEAD
    int gap1;      // scattered: requests of writes 2 and 3 after the one before
    int gap2;
    int tries;
  } train_t;

  longint train_first_read [0:NUM_PIXELS-1];
  int     train_landed [0:SCATTER];
  int     trains_missed;
  int     trains_dropped;

  function automatic string train_name(input int kind);
    case (kind)
      ORDER: return "train aimed at an order";
      BURST: return "burst";
      TRAIN_BESIDE: return "train beside a line read";
      default: return "scattered train";
    endcase
  endfunction

  // Request cycles of the three writes against the line's reads, or -1
  // where a write follows the one before at once.
  task automatic train_aims(input train_t item, input longint first_read, output longint aim0, output longint aim1,
                            output longint aim2);
    longint read_at;
    read_at = first_read + PASS_CYCLES * (item.read - 1);
    case (item.kind)
      ORDER: begin
        aim0 = first_read + PASS_CYCLES * (chain_pass(item.read, 0) - 1) - GAP_LEAD + item.delta;
        aim1 = chain_pass(item.read, 1) == chain_pass(item.read, 0) ? -1
             : first_read + PASS_CYCLES * (chain_pass(item.read, 1) - 1) - GAP_LEAD + item.delta;
        aim2 = chain_pass(item.read, 2) == chain_pass(item.read, 1) ? -1
             : first_read + PASS_CYCLES * (chain_pass(item.read, 2) - 1) - GAP_LEAD + item.delta;
      end
      SCATTER: begin
        aim0 = first_read + item.delta;
        aim1 = aim0 + item.gap1;
        aim2 = aim1 + item.gap2;
      end
      default: begin
        aim0 = read_at + item.delta;
        aim1 = -1;
        aim2 = -1;
      end
    endcase
  endtask

  task automatic run_phase4();
    train_t items [$];
    for (int c = 0; c < CHAINS; c++)
      if (in_write_order(c))
        items.push_back('{ORDER, int'($urandom_range(1, 0)), c, int'($urandom_range(8, 0)), 0, 0, 0});
    for (int i = 0; i < BURST_EACH; i++)
      for (int read = 1; read <= 3; read++)
        items.push_back('{BURST, int'($urandom_range(1, 0)), read, -85 + int'($urandom_range(55, 0)), 0, 0, 0});
    for (int i = 0; i < TRAIN_BESIDE_EACH; i++)
      for (int read = 1; read <= 2; read++)
        items.push_back('{TRAIN_BESIDE, int'($urandom_range(1, 0)), read, int'($urandom_range(6, 0)) - 4, 0, 0, 0});
    items.shuffle();
    for (int i = 0; i < SCATTER_MAX; i++)
      items.push_back('{SCATTER, int'($urandom_range(1, 0)), 1, int'($urandom_range(2 * PASS_CYCLES + 220, 0)) - 160,
                        int'($urandom_range(2 * PASS_CYCLES, 0)), int'($urandom_range(2 * PASS_CYCLES, 0)), 0});
    for (int kind = ORDER; kind <= SCATTER; kind++)
      train_landed[kind] = 0;
    trains_missed = 0;
    trains_dropped = 0;

    while (items.size() > 0) begin
      train_t item;
      longint start;
      longint first_read;
      longint aim [TRAIN_WRITES];
      longint requested [TRAIN_WRITES];
      longint read_at;
      longint at;
      int pair;
      int pixel;
      int line;
      bit landed;
      string what;

      // The first pair of the second view whose pixel is free and whose first request is still ahead
      item = items.pop_front();
      start = last_pair_start;
      forever begin
        pair = pairs_started - 1 - NUM_PAIRS + int'((start - last_pair_start) / PAIR_CYCLES);
        pixel = 2 * pair + item.ray;
        if (pair >= NUM_PAIRS - 2)
          break;
        if (pair >= 0) begin
          first_read = start + read_lead + SLOT_CYCLES * line_read_slot(item.ray, train_word(pixel, 0) / 8);
          train_aims(item, first_read, aim[0], aim[1], aim[2]);
          if (train_kind[pixel] < 0 && !pixel_changed[pixel] && aim[0] - k_write > cycle + 16)
            break;
        end
        start += PAIR_CYCLES;
      end
      if (pair >= NUM_PAIRS - 2) begin
        items.push_front(item);
        foreach (items[i])
          if (items[i].kind != SCATTER)
            fail($sformatf("write order plan: the view ended before the %s of ray %0d", train_name(items[i].kind), items[i].ray));
          else
            trains_dropped++;
        return;
      end

      train_kind[pixel] = item.kind;
      train_first_read[pixel] = first_read;
      for (int i = 0; i < TRAIN_WRITES; i++) begin
        logic [63:0] write;
        write = train_plan[3 * pixel + i];
        what = $sformatf("%s to pixel %0d, write %0d to word %0d", train_name(item.kind), pixel, i + 1, int'(write[39:32]));
        if (aim[i] >= 0) begin
          at = aim[i] - k_write;
          if (((at - drive_parity) % 2) != 0)
            at++;
          if (at > cycle + 2) begin
            while (cycle + READ_ROOM < at)
              filler_access(pairs_started - 1 - NUM_PAIRS, at - cycle);
            wait_drive_cycle(at, what);
          end
        end
        cal_write(pixel, int'(write[39:32]), write[31:0], write[43:40], what, 1'b1);
        requested[i] = request_cycle;
      end
      if (item.kind == SCATTER) begin
        train_landed[SCATTER]++;
        continue;
      end

      // A train aimed at an order must give it, a burst must be seen in part
      // by the pass aimed at, and a train beside a read must have reached the
      // sequencer by the line's first energy select and be new from the next
      // pass.
      line = 8 * pixel + train_word(pixel, 0) / 8;
      landed = train_writeback[pixel][TRAIN_WRITES - 1] >= 0;
      case (item.kind)
        ORDER:
          landed = landed && chain_of(train_from[pixel][0], train_from[pixel][1], train_from[pixel][2]) == item.read;
        BURST:
          landed = landed && train_from[pixel][0] <= item.read && train_from[pixel][2] > item.read;
        default: begin
          landed = landed && line_read_count[1][line] >= item.read && train_from[pixel][0] == item.read + 1;
          if (landed) begin
            read_at = line_read_cycle[1][line][item.read - 1];
            landed = requested[0] >= read_at - 8 && requested[0] <= read_at + select_lag;
          end
        end
      endcase
      if (landed)
        train_landed[item.kind]++;
      else begin
        train_kind[pixel] = SCATTER;
        trains_missed++;
        item.tries++;
        if (item.tries < MAX_TRIES)
          items.push_front(item);
        else
          fail($sformatf("write order plan: %s of ray %0d (%s) not placed in %0d tries", train_name(item.kind), item.ray,
                         item.kind == ORDER ? chain_name(item.read) : $sformatf("read %0d", item.read), MAX_TRIES));
      end
    end
  endtask

  // Every train against its ray's line reads: write i is seen from the
  // pass after the last read before its write-back, and the result must be
  // the model's for that chain.
  task automatic check_trains();
    int orders [CHAINS];
    int total;
    int agreed;
    int partial;
    int kinds_seen;
    string line_text;
    total = 0;
    agreed = 0;
    partial = 0;
    for (int c = 0; c < CHAINS; c++)
      orders[c] = 0;
    for (int p = 0; p < NUM_PIXELS; p++) begin
      int line;
      int timed;
      bit missing;
      if (train_kind[p] < 0)
        continue;
      total++;
      line = 8 * p + train_word(p, 0) / 8;
      if (line_read_count[1][line] != 3) begin
        fail($sformatf("write order pass: pixel %0d: %0d reads of the written line in the second view, not 3",
                       p, line_read_count[1][line]));
        continue;
      end
      missing = 1'b0;
      for (int i = 0; i < TRAIN_WRITES; i++)
        if (train_writeback[p][i] < 0) begin
          fail($sformatf("write order pass: pixel %0d: write %0d to word %0d never wrote back", p, i + 1, train_word(p, i)));
          missing = 1'b1;
        end
      if (missing)
        continue;
      if (line_read_cycle[1][line][0] != train_first_read[p])
        fail($sformatf("write order plan: pixel %0d: the line's pass-1 read came in cycle %0d, planned for %0d",
                       p, line_read_cycle[1][line][0], train_first_read[p]));
      timed = chain_of(train_from[p][0], train_from[p][1], train_from[p][2]);
      orders[timed]++;
      for (int k = 1; k <= 3; k++)
        if (seen_by(timed, k) > 0 && seen_by(timed, k) < TRAIN_WRITES) begin
          partial++;
          break;
        end
      if (train_result[p] == -2)
        fail($sformatf("write order plan: pixel %0d: the ray's result had left before its train was planned", p));
      else if (train_result[p] == timed)
        agreed++;
      else if (train_result[p] >= 0)
        fail($sformatf("write order pass: pixel %0d (%s): the write-backs in cycles %0d, %0d and %0d against the line reads in cycles %0d, %0d and %0d give %s, but the result is the model's with %s",
                       p, train_name(train_kind[p]), train_writeback[p][0], train_writeback[p][1], train_writeback[p][2],
                       line_read_cycle[1][line][0], line_read_cycle[1][line][1], line_read_cycle[1][line][2],
                       chain_name(timed), chain_name(train_result[p])));
    end

    line_text = "";
    kinds_seen = 0;
    for (int c = 0; c < CHAINS; c++)
      if (orders[c] > 0) begin
        line_text = {line_text, $sformatf(" %0d-%0d-%0d:%0d", seen_by(c, 1), seen_by(c, 2), seen_by(c, 3), orders[c])};
        kinds_seen++;
      end
    $display("write order trains landed as planned: aimed at an order %0d, bursts %0d, beside a read %0d; missed and run again %0d; scattered %0d, not run (view ended) %0d",
             train_landed[ORDER], train_landed[BURST], train_landed[TRAIN_BESIDE], trains_missed, train_landed[SCATTER],
             trains_dropped);
    $display("write order, writes seen in passes 1-2-3 and trains:%s (%0d of %0d orders in write order)", line_text, kinds_seen, ORDERS);
    $display("write order: %0d trains of %0d writes checked, %0d results as the write-backs against the ray's line reads give, %0d with a pass that saw part of its train",
             total, TRAIN_WRITES, agreed, partial);

    if (train_landed[ORDER] != ORDERS)
      fail($sformatf("write order plan: %0d trains aimed at an order landed as planned, of %0d", train_landed[ORDER], ORDERS));
    if (train_landed[BURST] != 3 * BURST_EACH)
      fail($sformatf("write order plan: %0d bursts landed as planned, of %0d", train_landed[BURST], 3 * BURST_EACH));
    if (train_landed[TRAIN_BESIDE] != 2 * TRAIN_BESIDE_EACH)
      fail($sformatf("write order plan: %0d trains beside a line read landed as planned, of %0d", train_landed[TRAIN_BESIDE],
                     2 * TRAIN_BESIDE_EACH));
  endtask

  // RESULTS AND SUMMARY
  // Every access start against the nearest event of the list, both sorted.
  task automatic print_nearness(input longint events[$], input string name);
    int near [2][OFFSETS];
    int total [2];
    int next;
    string line;
    next = 0;
    total = '{0, 0};
    for (int kind = 0; kind < 2; kind++)
      for (int i = 0; i < OFFSETS; i++)
        near[kind][i] = 0;
    foreach (access_start_cycle[i]) begin
      longint at;
      longint best;
      at = access_start_cycle[i];
      while (next + 1 < events.size() && events[next + 1] <= at)
        next++;
      if (events.size() == 0)
        break;
      best = events[next];
      if (next + 1 < events.size() && events[next + 1] - at < at - best)
        best = events[next + 1];
      if (at - best >= -SPAN && at - best <= SPAN) begin
        int kind;
        kind = access_start_write[i] ? WRITE : READ;
        near[kind][int'(at - best) + SPAN]++;
        total[kind]++;
      end
    end
    for (int kind = 0; kind < 2; kind++) begin
      line = "";
      for (int i = 0; i < OFFSETS; i++)
        line = {line, $sformatf(" %0d", near[kind][i])};
      $display("%s of %0d accesses started -%0d..+%0d cycles from %s:%s (%0d)",
               kind == WRITE ? "writes" : "reads", access_start_cycle.size(), SPAN, SPAN, name, line, total[kind]);
    end
  endtask

  task automatic print_summary();
    int total;
    int quiet_total;
    string line;
    $display("accesses: %0d calibration reads checked, %0d writes (%0d of them changed the stored word), %0d filler accesses",
             reads_checked, writes_done, changing_writes, filler_reads);
    for (int kind = 0; kind < 2; kind++)
      for (int c = 0; c < 4; c++) begin
        line = "";
        total = 0;
        for (int i = 0; i < OFFSETS; i++) begin
          line = {line, $sformatf(" %0d", phase1_hits[kind][c][i])};
          total += phase1_hits[kind][c][i];
        end
        $display("phase 1 %s channel %0d, request at offsets -%0d..+%0d from a pair start:%s (%0d)",
                 kind == WRITE ? "rewrites" : "reads", c, SPAN, SPAN, line, total);
      end
    for (int kind = 0; kind < 2; kind++) begin
      line = "";
      total = 0;
      for (int i = 0; i < OFFSETS; i++) begin
        line = {line, $sformatf(" %0d", phase2_start_hits[kind][i])};
        total += phase2_start_hits[kind][i];
      end
      $display("phase 2 %s channel 0, request at offsets -%0d..+%0d from a quiet pair start:%s (%0d)",
               kind == WRITE ? "rewrites" : "reads", SPAN, SPAN, line, total);
    end
    for (int kind = 0; kind < 2; kind++) begin
      line = "";
      total = 0;
      for (int i = 0; i < OFFSETS; i++) begin
        line = {line, $sformatf(" %0d", phase2_end_hits[kind][i])};
        total += phase2_end_hits[kind][i];
      end
      $display("phase 2 %s channel 3, request at offsets -%0d..+%0d from a pair end:%s (%0d)",
               kind == WRITE ? "rewrites" : "reads", SPAN, SPAN, line, total);
    end
    for (int kind = 0; kind < 2; kind++) begin
      line = "";
      quiet_total = 0;
      for (int i = 0; i <= SPAN; i++) begin
        line = {line, $sformatf(" %0d", quiet_gap[kind][i])};
        quiet_total += quiet_gap[kind][i];
      end
      $display("%s started 0..%0d cycles before a pair that started from a quiet engine:%s (%0d)",
               kind == WRITE ? "rewrites" : "reads", SPAN, line, quiet_total);
      $display("%s started in the first cycle allowed after a pair end (its fourth cycle): %0d",
               kind == WRITE ? "rewrites" : "reads", quiet_ends[kind]);
    end
    print_nearness(pair_start_cycle, "a pair start");
    print_nearness(pair_end_cycle, "a pair end");
    line = "";
    for (int i = 0; i <= 8; i++)
      line = {line, $sformatf(" %0d", writeback_gaps[i])};
    $display("write-backs 0..8 cycles from an engine line read on the same bank:%s; closest %0d", line, min_writeback_gap);
    $display("results: %0d rays checked against the model, %0d of the second view not checked because the first view changed their calibration",
             results_checked, results_skipped);
  endtask

  // SET-UP
  task automatic load_case();
    if (!$value$plusargs("case=%s", case_dir))
      case_dir = "build/top-cal/case";
    $readmemh({case_dir, "/cal_access.info.hex"}, case_info);
    $readmemh({case_dir, "/cal_access.basis.hex"}, basis_mem);
    $readmemh({case_dir, "/cal_access.cal.hex"}, cal_mem);
    $readmemh({case_dir, "/cal_access.frames.hex"}, frame_mem);
    $readmemh({case_dir, "/cal_access.expect.hex"}, expect_mem);
    $readmemh({case_dir, "/cal_access.inflight.hex"}, inflight_plan);
    $readmemh({case_dir, "/cal_access.inflight_expect.hex"}, inflight_expect);
    $readmemh({case_dir, "/cal_access.train.hex"}, train_plan);
    $readmemh({case_dir, "/cal_access.train_expect.hex"}, train_expect);
    if (case_info[0] !== 16'd3 || case_info[1] !== 16'(VIEWS) || case_info[2] !== 16'(NUM_PIXELS)) begin
      fail($sformatf("case %s: expected three bases, %0d views and %0d pixels, read %h %h %h",
                     case_dir, VIEWS, NUM_PIXELS, case_info[0], case_info[1], case_info[2]));
      finish_bench();
    end
    if ($isunknown(cal_mem[CAL_WORDS - 1]) || $isunknown(expect_mem[VIEWS * NUM_PIXELS - 1])
        || $isunknown(frame_mem[VIEWS * FRAME_WORDS - 1]) || $isunknown(inflight_plan[2 * NUM_PIXELS - 1])
        || $isunknown(inflight_expect[6 * NUM_PIXELS - 1]) || $isunknown(train_plan[3 * NUM_PIXELS - 1])
        || $isunknown(train_expect[CHAINS * NUM_PIXELS - 1])) begin
      fail($sformatf("case %s: a table is short", case_dir));
      finish_bench();
    end
  endtask

  task automatic send_frame(input int view);
    for (int i = 0; i < FRAME_WORDS; i++)
      phy_feed_pkg::words.push_back({1'b1, i == 0, frame_mem[FRAME_WORDS * view + i]});
  endtask

  // The sequencer's view of a quiet engine: one timed write and one timed
  // read measure the cycles from a drive point to the request.
  task automatic measure_idle_latency();
    longint at;
    longint requested;
    longint started;
    axi_drive_point();
    at = cycle + 8;
    timed_access(WRITE, 300, 17, at, "latency of a rewrite", requested, started);
    measure_latency(WRITE, at, requested);
    axi_drive_point();
    at = cycle + 8;
    timed_access(READ, 301, 40, at, "latency of a read", requested, started);
    measure_latency(READ, at, requested);
    $display("drive point to the sequencer's request: %0d cycles for a write, %0d for a read", k_write, k_read);
  endtask

  // The mapping of the direct load against the AXI map: one word of every
  // macro and energy group, in both halves.
  task automatic check_map();
    for (int g = 0; g < 8; g++)
      for (int h = 0; h < 2; h++)
        for (int k = 0; k < 8; k += 3)
          cal_read(2 * $urandom_range(255, 0) + h, 8 * g + k, "calibration loaded directly");
  endtask

  // MAIN
  initial begin
    item_t phase1_items [$];
    item_t phase2_items [$];
    logic [31:0] data;
    int first_parity;

    errors = 0;
    reports = 0;
    reads_checked = 0;
    writes_done = 0;
    changing_writes = 0;
    filler_reads = 0;
    release_latency = 6;
    last_read_data = 32'hx;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    s_axil_awaddr = 18'h0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 32'h0;
    s_axil_wstrb = 4'h0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = 18'h0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    phy_rxp = 1'b0;
    phy_rxn = 1'b1;
    phy_feed_pkg::words.delete();
    phy_feed_pkg::lock = 1'b0;
    phy_feed_pkg::status = 4'h0;
    load_case();

    // Reset and link
    wait_core_cycles(40);
    axi_drive_point();
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    axi_drive_point();
    drive_parity = int'(cycle % 2);
    wait_status(STATUS_SWEEP_DONE, 10.0, "sweep after reset");
    write_ok(PHY_CFG, 32'h0005, "PHY_CFG");
    write_ok(PHY_CTRL, 32'd1, "PHY_CTRL.link_run");
    phy_feed_pkg::lock = 1'b1;
    wait_status(STATUS_RX_READY, 20.0, "receiver ready");
    wait_status(STATUS_LINK_LOCKED, 20.0, "link locked");
    send_frame(0);

    // Tables
    for (int i = 0; i < 96; i++)
      write_ok(BASIS_BASE + 18'(4 * i), {16'h0, basis_mem[i]}, $sformatf("BASIS[%0d][%0d]", i / 32, i % 32));
    load_store();
    check_map();
    measure_idle_latency();
    while (phy_feed_pkg::words.size() > 0)
      wait_core_cycles(64);
    wait_core_cycles(400);

    // Back-to-back pairs
    for (int kind = 0; kind < 2; kind++)
      for (int c = 0; c < 4; c++)
        for (int offset = -SPAN; offset <= SPAN; offset++)
          if (c == 0 || c == 3 || ((offset + SPAN) % 2) == kind)
            phase1_items.push_back('{kind, c, offset, 0});
    phase1_items.shuffle();
    ready_mode = READY_ALWAYS;
    write_ok(CTRL, 32'd1, "CTRL.run");
    while (pairs_started < 2)
      core_point();
    first_parity = int'(last_pair_start % 2);
    run_phase1(phase1_items, "phase 1a");

    // Quiet pair starts and pair ends
    ready_mode = READY_NEVER;
    wait_engine_stopped();
    for (int offset = -SPAN; offset <= SPAN; offset++)
      for (int kind = 0; kind < 2; kind++)
        phase2_items.push_back('{kind, 0, offset, 0});

    // More starts in the cycle of the pair start, the one offset at which
    // a write-back one cycle out of place meets the pair's first line read.
    for (int i = 0; i < 4; i++)
      phase2_items.push_back('{WRITE, 0, 0, 0});
    for (int i = 0; i < 2; i++)
      phase2_items.push_back('{READ, 0, 0, 0});
    while (phase2_items.size() > 0) begin
      item_t item;
      item = phase2_items.pop_front();
      stall_trial(phase2_items, item);
    end

    // Back-to-back pairs at the other parity
    resume_stream(1 - first_parity);
    ready_mode = READY_ALWAYS;
    run_phase1(phase1_items, "phase 1b");
    if (phase1_items.size() > 0)
      fail($sformatf("phase 1: %0d accesses found no pair start of their parity", phase1_items.size()));
    $display("trials: done by pair %0d of %0d", pairs_started, NUM_PAIRS);

    // Writes that change a word of a ray in flight
    run_phase3();
    $display("in-flight trials: done by pair %0d of %0d", pairs_started, NUM_PAIRS);

    // The rest of the view
    while (stream_pixel < NUM_PIXELS) begin
      if (pairs_started < NUM_PAIRS)
        filler_access(pairs_started - 1, 1000);
      else
        core_point();
      if ($realtime > 2.5e6) begin
        fail($sformatf("the view did not end (stream at pixel %0d)", stream_pixel));
        finish_bench();
      end
    end

    // The second view, sent once the first has left so that every pixel it
    // changed is known before the second view's first result.
    for (int p = 0; p < NUM_PIXELS; p++)
      changed_before_view[p] = pixel_changed[p];
    send_frame(1);
    while (pairs_started < NUM_PAIRS + 2) begin
      core_point();
      if ($realtime > 2.5e6) begin
        fail("the second view did not start");
        finish_bench();
      end
    end

    // Trains of writes to one line of a ray in flight
    run_phase4();
    $display("train trials: done by pair %0d of %0d of the second view", pairs_started - NUM_PAIRS, NUM_PAIRS);

    while (stream_pixel < VIEWS * NUM_PIXELS) begin
      if (pairs_started < VIEWS * NUM_PAIRS)
        filler_access(pairs_started - 1 - NUM_PAIRS, 1000);
      else
        core_point();
      if ($realtime > 2.5e6) begin
        fail($sformatf("the second view did not end (stream at ray %0d)", stream_pixel));
        finish_bench();
      end
    end
    for (int i = 0; i < VIEWS * NUM_PIXELS; i++)
      if (!expect_seen[i])
        fail($sformatf("result: view %0d pixel %0d was never checked", i / NUM_PIXELS, i % NUM_PIXELS));
    read_register(LOOP_STATUS, data, "LOOP_STATUS");
    if (data[8] !== 1'b0)
      fail($sformatf("LOOP_STATUS: late update set (%h)", data));

    // Whole lines read back: every line written and the lines of the quiet
    // pairs' engine reads next to the trials.
    foreach (engine_pairs[i]) begin
      list_line(8 * (2 * engine_pairs[i]) + 0);
      list_line(8 * (2 * engine_pairs[i] + 1) + 7);
    end
    foreach (readback_lines[i])
      for (int k = 0; k < 8; k++)
        cal_read(readback_lines[i] / 8, 8 * (readback_lines[i] % 8) + k, "after the view", 1'b0, "line readback");
    $display("line readback: %0d lines", readback_lines.size());
    compare_store();
    check_inflight();
    check_trains();
    finish_bench();
  end

endmodule
