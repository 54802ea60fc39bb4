// ------------------------------------------------------------------
// plcr_tb.sv  Self-checking top-level testbench
// ------------------------------------------------------------------


// ------------------------------------------------------------------
// Scoreboard meter state
// ------------------------------------------------------------------
// One possible state of a meter word. A subscriber holds several while the
// bench cannot see which of several legal histories the block took (the
// free operation that carried a register write, operations cut by a core
// reset). Decisions and register reads then discard the states that
// disagree with the block.
class plcr_meter_state;
  bit        unknown;
  longint    committed;
  longint    excess;
  longint    stamp;
  int        profile;
  bit        written;
  longint    write_cycle;
  bit [63:0] read_words[$];
  int        pending_seq[$];
  int        pending_color[$];

  function plcr_meter_state copy();
    plcr_meter_state other;
    other               = new;
    other.unknown       = unknown;
    other.committed     = committed;
    other.excess        = excess;
    other.stamp         = stamp;
    other.profile       = profile;
    other.written       = written;
    other.write_cycle   = write_cycle;
    other.read_words    = read_words;
    other.pending_seq   = pending_seq;
    other.pending_color = pending_color;
    return other;
  endfunction
endclass

class plcr_op_record;
  longint          cycle;
  int              subscriber;
  plcr_meter_state prior[$];
endclass

// One statement of a model case file, split into words
class plcr_case_line;
  int     number;
  string  words[$];
  longint shift;
  bit     done;
  int     version;
  bit     known;
  longint when;
  bit     known_to;
  longint finish_at;
endclass

// One register access of a model case file
class plcr_case_access;
  string       name;
  bit          write;
  logic [11:0] address;
  logic [31:0] data;
  bit          hold;
  bit          poll;
  int          poll_bit;
  bit          poll_value;
  bit          status_wanted;
  bit          finished;
  bit          acked;
  bit          status_read;
  logic [31:0] result;
  logic [31:0] status;
  longint      req_time;
  longint      req_cycle;
  longint      ack_time;
  int          tries;
endclass

module plcr_tb;

  // ================================================================
  // Constants
  // ================================================================
  localparam int NUM_BANKS      = 8;
  localparam int SUBSCRIBERS    = 256 * NUM_BANKS;
  localparam int LATENCY        = 10;
  localparam int RESTAMP_CYCLES = 4 * 128 * NUM_BANKS;
  localparam int TICK_CYCLES    = 64;

  localparam int GREEN     = 0;
  localparam int YELLOW    = 1;
  localparam int RED       = 2;
  localparam int ANY_COLOR = 7;

  localparam int OP_DESCRIPTOR = 0;
  localparam int OP_REFUND     = 1;
  localparam int OP_REFILL     = 2;

  localparam int ST_RESET = 0;
  localparam int ST_WAIT  = 1;
  localparam int ST_RUN   = 2;
  localparam int ST_BIST  = 3;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_PORT_STATUS = 12'h001;
  localparam logic [11:0] ADDR_CORE_STATUS = 12'h004;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BIST_FAIL   = 12'h009;
  localparam logic [11:0] ADDR_PRF_DATA0   = 12'h010;
  localparam logic [11:0] ADDR_PRF_CMD     = 12'h014;
  localparam logic [11:0] ADDR_MTR_DATA0   = 12'h018;
  localparam logic [11:0] ADDR_MTR_DATA1   = 12'h019;
  localparam logic [11:0] ADDR_MTR_DATA2   = 12'h01A;
  localparam logic [11:0] ADDR_MTR_CMD     = 12'h01B;
  localparam logic [31:0] ID_VALUE         = 32'h504C4352;

  localparam int REG_LIMIT = 1000;

  // ================================================================
  // Clocks
  // ================================================================
  real    period_ns;
  logic   clk;
  logic   reg_clk;
  longint cycle;

  initial begin
    clk       = 1'b0;
    period_ns = 1.0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns * 0.5 * 1ns) clk = ~clk;
  end

  // 10 ns register clock, offset by a fraction of a core period
  initial begin
    reg_clk = 1'b0;
    #(0.37ns);
    forever #(5ns) reg_clk = ~reg_clk;
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // assertion: register port outputs move only on the rising edge of reg_clk
  logic        ack_after_rise;
  logic [31:0] rdata_after_rise;

  always @(posedge reg_clk) begin
    #(2.5ns);
    ack_after_rise   = reg_ack;
    rdata_after_rise = reg_rdata;
    #(5ns);
    if (reg_ack !== ack_after_rise || reg_rdata !== rdata_after_rise)
      fail("register port output changed between two rising edges of reg_clk");
  end

  // ================================================================
  // Device under test
  // ================================================================
  logic        rst_n;
  logic        reg_rst_n;
  logic        slot_start;
  logic        us_desc_valid;
  logic [11:0] us_desc_subscriber;
  logic [13:0] us_desc_length;
  logic [1:0]  us_desc_color;
  logic [15:0] us_desc_handle;
  logic        ds_desc_valid;
  logic [11:0] ds_desc_subscriber;
  logic [13:0] ds_desc_length;
  logic [1:0]  ds_desc_color;
  logic [15:0] ds_desc_handle;
  logic        us_dec_valid;
  logic [15:0] us_dec_handle;
  logic [1:0]  us_dec_color;
  logic        ds_dec_valid;
  logic [15:0] ds_dec_handle;
  logic [1:0]  ds_dec_color;
  logic        us_rfd_valid;
  logic [11:0] us_rfd_subscriber;
  logic [13:0] us_rfd_length;
  logic        us_rfd_bucket;
  logic        us_rfd_ready;
  logic        ds_rfd_valid;
  logic [11:0] ds_rfd_subscriber;
  logic [13:0] ds_rfd_length;
  logic        ds_rfd_bucket;
  logic        ds_rfd_ready;
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        bist_mode;
  logic        bist_start;
  logic        bist_done;
  logic        bist_fail;


  plcr dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .slot_start         (slot_start),
    .us_desc_valid      (us_desc_valid),
    .us_desc_subscriber (us_desc_subscriber),
    .us_desc_length     (us_desc_length),
    .us_desc_color      (us_desc_color),
    .us_desc_handle     (us_desc_handle),
    .ds_desc_valid      (ds_desc_valid),
    .ds_desc_subscriber (ds_desc_subscriber),
    .ds_desc_length     (ds_desc_length),
    .ds_desc_color      (ds_desc_color),
    .ds_desc_handle     (ds_desc_handle),
    .us_dec_valid       (us_dec_valid),
    .us_dec_handle      (us_dec_handle),
    .us_dec_color       (us_dec_color),
    .ds_dec_valid       (ds_dec_valid),
    .ds_dec_handle      (ds_dec_handle),
    .ds_dec_color       (ds_dec_color),
    .us_rfd_valid       (us_rfd_valid),
    .us_rfd_subscriber  (us_rfd_subscriber),
    .us_rfd_length      (us_rfd_length),
    .us_rfd_bucket      (us_rfd_bucket),
    .us_rfd_ready       (us_rfd_ready),
    .ds_rfd_valid       (ds_rfd_valid),
    .ds_rfd_subscriber  (ds_rfd_subscriber),
    .ds_rfd_length      (ds_rfd_length),
    .ds_rfd_bucket      (ds_rfd_bucket),
    .ds_rfd_ready       (ds_rfd_ready),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .bist_mode          (bist_mode),
    .bist_start         (bist_start),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail)
  );

  // Per-direction views of the traffic pins
  logic        desc_valid_drive[2];
  logic [11:0] desc_subscriber_drive[2];
  logic [13:0] desc_length_drive[2];
  logic [1:0]  desc_color_drive[2];
  logic [15:0] desc_handle_drive[2];
  logic        rfd_valid_drive[2];
  logic [11:0] rfd_subscriber_drive[2];
  logic [13:0] rfd_length_drive[2];
  logic        rfd_bucket_drive[2];

  assign us_desc_valid      = desc_valid_drive[0];
  assign us_desc_subscriber = desc_subscriber_drive[0];
  assign us_desc_length     = desc_length_drive[0];
  assign us_desc_color      = desc_color_drive[0];
  assign us_desc_handle     = desc_handle_drive[0];
  assign ds_desc_valid      = desc_valid_drive[1];
  assign ds_desc_subscriber = desc_subscriber_drive[1];
  assign ds_desc_length     = desc_length_drive[1];
  assign ds_desc_color      = desc_color_drive[1];
  assign ds_desc_handle     = desc_handle_drive[1];
  assign us_rfd_valid       = rfd_valid_drive[0];
  assign us_rfd_subscriber  = rfd_subscriber_drive[0];
  assign us_rfd_length      = rfd_length_drive[0];
  assign us_rfd_bucket      = rfd_bucket_drive[0];
  assign ds_rfd_valid       = rfd_valid_drive[1];
  assign ds_rfd_subscriber  = rfd_subscriber_drive[1];
  assign ds_rfd_length      = rfd_length_drive[1];
  assign ds_rfd_bucket      = rfd_bucket_drive[1];

  function automatic logic dec_valid_of(int d);
    return (d == 0) ? us_dec_valid : ds_dec_valid;
  endfunction

  function automatic logic [15:0] dec_handle_of(int d);
    return (d == 0) ? us_dec_handle : ds_dec_handle;
  endfunction

  function automatic logic [1:0] dec_color_of(int d);
    return (d == 0) ? us_dec_color : ds_dec_color;
  endfunction

  function automatic logic rfd_ready_of(int d);
    return (d == 0) ? us_rfd_ready : ds_rfd_ready;
  endfunction

  // ================================================================
  // Bench state
  // ================================================================
  string       test_name;
  bit          failed;
  bit          trace_on;
  longint      cycle_limit;
  longint unsigned random_state;

  // scoreboard: profiles and meters
  logic [127:0]    profile_word[2][256];
  bit              profile_known[2][256];
  plcr_meter_state meters[2][SUBSCRIBERS][$];
  bit              meter_fold[2][SUBSCRIBERS];
  plcr_op_record   history[2][$];
  bit              track_position;
  int              hypothesis_limit;

  // descriptors waiting for their decision
  typedef struct {
    int          seq;
    longint      cycle;
    logic [15:0] handle;
    int          subscriber;
    int          length;
    int          color;
    bit          invalid;
  } descriptor_t;

  descriptor_t in_flight[2][$];
  int          next_seq[2];
  logic [15:0] next_handle[2];

  // refund queue model
  typedef struct {
    longint cycle;
    int     subscriber;
    int     length;
    bit     bucket;
  } refund_t;

  refund_t refund_queue[2][$];

  // slot tracking
  int     run_state;
  bit     outputs_valid;
  bit     reset_seen;
  longint reset_cycle;
  longint release_cycle;
  longint rst_low_cycle;
  longint first_slot;
  longint last_slot;
  longint epoch;

  // cycles in which rst_n last rose and fell, and the clk edges from a move
  // of rst_n to the core reset taking effect or ending, found at each release
  longint rst_rise_cycle;
  longint rst_fall_cycle;
  int     core_reset_edges;

  // counters: now includes every event, settled only those old enough to be counted
  typedef struct {
    longint cycle;
    int     direction;
    int     index;
    longint amount;
  } count_event_t;

  longint       count_now[2][10];
  longint       count_settled[2][10];
  longint       count_low[2][10];
  count_event_t count_events[$];

  // statistics
  longint latency_min;
  longint latency_max;
  longint decisions_total;
  longint window_start;
  longint window_end;
  longint window_decisions[2];
  longint window_refunds[2];
  longint green_bytes[2][SUBSCRIBERS];
  longint yellow_bytes[2][SUBSCRIBERS];
  bit     starve_check[2];
  longint free_ops[2];

  // same-subscriber distance coverage: [older kind][younger kind][distance]
  int     distance_cover[2][2][16];
  longint last_op_cycle[2][SUBSCRIBERS];
  int     last_op_kind[2][SUBSCRIBERS];
  int     track_subscriber[2];
  longint track_ops[2][$];
  int     write_after_cover[16];
  int     write_before_cover[16];
  int     write_serial[2];
  int     write_noted[2];

  // register meter operation in progress
  bit     request_active;
  int     request_direction;
  int     request_subscriber;
  bit     request_write;
  longint request_committed;
  longint request_excess;
  int     request_profile;
  longint request_start;
  bit     request_core_reset;

  // staged MTR_DATA values, to skip rewriting them
  bit     staged_valid;
  longint staged_committed;
  longint staged_excess;
  int     staged_profile;

  // register port
  longint reg_ack_cycle;
  bit     reg_req_at_edge;
  bit     reg_ack_before;
  int     reg_reset_low;

  // traffic generator
  bit     traffic_desc_on[2];
  int     traffic_desc_percent[2];
  int     traffic_pool[2][$];
  int     traffic_hot[2][$];
  int     traffic_hot_percent[2];
  int     traffic_len_min[2];
  int     traffic_len_max[2];
  int     traffic_color_mode[2];
  int     traffic_gap_period[2];
  longint traffic_until[2];
  bit     traffic_refund_on[2];
  int     traffic_refund_percent[2];
  int     traffic_refund_pool[2][$];
  int     traffic_refund_hot_percent[2];
  int     traffic_refund_len_min[2];
  int     traffic_refund_len_max[2];
  int     traffic_refund_bucket[2];
  bit     refund_holding[2];
  bit     refund_single[2];

  typedef struct {
    longint cycle;
    int     subscriber;
    int     length;
    int     color;
    int     handle;
  } desc_inject_t;

  typedef struct {
    longint cycle;
    int     subscriber;
    int     length;
    bit     bucket;
  } refund_inject_t;

  desc_inject_t   desc_inject[2][$];
  refund_inject_t refund_inject[2][$];

  // decisions recorded for the case replay
  bit          case_record;
  logic [15:0] case_handles[2][$];
  int          case_colors[2][$];

  // subscribers already given a role in the current run
  bit          reserved[2][SUBSCRIBERS];

  // ================================================================
  // Utilities
  // ================================================================
  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (cycle %0d, test %s)", reason, cycle, test_name);
    end
    $finish;
  endfunction

  function automatic string direction_name(int d);
    return (d == 0) ? "us" : "ds";
  endfunction

  function automatic string color_name(int color);
    case (color)
      GREEN:     return "green";
      YELLOW:    return "yellow";
      RED:       return "red";
      ANY_COLOR: return "any";
      default:   return "code3";
    endcase
  endfunction

  function automatic string counter_name(int index);
    case (index)
      0:       return "green decisions";
      1:       return "yellow decisions";
      2:       return "red decisions";
      3:       return "red bytes";
      4:       return "refunds applied";
      5:       return "refund bytes";
      6:       return "invalid-subscriber descriptors";
      7:       return "invalid-subscriber refunds";
      8:       return "misaligned descriptors";
      default: return "colour code 3 descriptors";
    endcase
  endfunction

  // xorshift, so that the stimulus does not depend on the simulator's generator
  function automatic longint unsigned random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    longint unsigned span;
    if (high <= low) return low;
    span = longint'(high - low + 1);
    return low + int'(random64() % span);
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic longint tick_at(longint at_cycle);
    return (at_cycle - epoch) / TICK_CYCLES;
  endfunction

  // tick seen in op cycle 6 by the restamp step of subscriber s (A even, B odd)
  function automatic longint restamp_tick(int s);
    return longint'(4 * (s / 2) + 6 + 2 * (s % 2)) / TICK_CYCLES;
  endfunction

  // ================================================================
  // Profiles
  // ================================================================
  function automatic logic [127:0] make_profile(longint cr, longint er, int k, longint cbs,
                                                longint ebs, bit aware, bit coupling);
    logic [127:0] word;
    word         = '0;
    word[23:0]   = cr[23:0];
    word[47:24]  = er[23:0];
    word[51:48]  = k[3:0];
    word[69:52]  = cbs[17:0];
    word[87:70]  = ebs[17:0];
    word[88]     = aware;
    word[89]     = coupling;
    return word;
  endfunction

  function automatic int profile_k(int d, int index);
    return int'(profile_word[d][index][51:48]);
  endfunction

  function automatic longint profile_cmax(int d, int index);
    return longint'(profile_word[d][index][69:52]) * 16;
  endfunction

  function automatic longint profile_emax(int d, int index);
    return longint'(profile_word[d][index][87:70]) * 16;
  endfunction

  // ================================================================
  // Meter arithmetic
  // ================================================================
  // Refill to the tick of op cycle 6, cap with coupling, then colour and
  // debit a descriptor or credit a refund. Returns the colour or -1.
  function automatic int meter_apply(int d, plcr_meter_state m, int kind, longint tick,
                                     int length, int color, bit bucket, bit fold);
    logic [127:0] word;
    longint       cr;
    longint       er;
    longint       cmax;
    longint       emax;
    longint       now_units;
    longint       elapsed;
    longint       credit_c;
    longint       credit_e;
    longint       total;
    longint       tc;
    longint       te;
    longint       overflow;
    longint       need;
    int           k;
    int           result;
    bit           aware;
    bit           coupling;
    bit           green_ok;
    bit           yellow_ok;

    if (!profile_known[d][m.profile])
      fail($sformatf("scoreboard: %s profile %0d used before it was written", direction_name(d), m.profile));
    word      = profile_word[d][m.profile];
    cr        = longint'(word[23:0]);
    er        = longint'(word[47:24]);
    k         = int'(word[51:48]);
    cmax      = longint'(word[69:52]) * 16;
    emax      = longint'(word[87:70]) * 16;
    aware     = word[88];
    coupling  = word[89];
    now_units = tick >>> k;
    elapsed   = now_units - m.stamp;
    if (fold)
      elapsed = elapsed & 64'd4095;
    else if (elapsed < 0)
      fail("scoreboard: meter timestamp ahead of the current time");

    credit_c = elapsed * cr;
    credit_e = elapsed * er;
    if (credit_c >= (64'd1 << 23)) credit_c = (64'd1 << 23) - 1;
    if (credit_e >= (64'd1 << 23)) credit_e = (64'd1 << 23) - 1;
    total    = m.committed + credit_c;
    tc       = (total < cmax) ? total : cmax;
    overflow = total - tc;
    te       = m.excess + credit_e + (coupling ? overflow : 0);
    if (te > emax) te = emax;

    result = -1;
    need   = longint'(length) * 16;
    if (kind == OP_DESCRIPTOR) begin
      if (color == 3) begin
        result = RED;
      end else begin
        green_ok  = !aware || (color == 0);
        yellow_ok = !aware || (color != 2);
        if (green_ok && need <= tc) begin
          result = GREEN;
          tc     = tc - need;
        end else if (yellow_ok && need <= te) begin
          result = YELLOW;
          te     = te - need;
        end else begin
          result = RED;
        end
      end
    end else if (kind == OP_REFUND) begin
      if (!bucket) begin
        tc = tc + need;
        if (tc > cmax) tc = cmax;
      end else begin
        te = te + need;
        if (te > emax) te = emax;
      end
    end

    m.committed = tc;
    m.excess    = te;
    m.stamp     = now_units;
    return result;
  endfunction

  function automatic logic [63:0] meter_word(longint tc, longint te, longint stamp, int profile);
    logic [63:0] word;
    word[21:0]  = tc[21:0];
    word[43:22] = te[21:0];
    word[55:44] = stamp[11:0];
    word[63:56] = profile[7:0];
    return word;
  endfunction

  function automatic logic [63:0] refilled_word(int d, plcr_meter_state m, longint tick, bit fold);
    plcr_meter_state probe;
    int              unused;
    probe  = m.copy();
    unused = meter_apply(d, probe, OP_REFILL, tick, 0, 0, 1'b0, fold);
    return meter_word(probe.committed, probe.excess, probe.stamp, probe.profile);
  endfunction

  function automatic bit states_match(plcr_meter_state a, plcr_meter_state b, bit by_position);
    if (a.unknown != b.unknown) return 0;
    if (!a.unknown) begin
      if (a.committed != b.committed) return 0;
      if (a.excess != b.excess) return 0;
      if (a.stamp != b.stamp) return 0;
      if (a.profile != b.profile) return 0;
    end
    if (a.written != b.written) return 0;
    if (by_position && a.write_cycle != b.write_cycle) return 0;
    if (a.read_words.size() != b.read_words.size()) return 0;
    foreach (a.read_words[i]) if (a.read_words[i] != b.read_words[i]) return 0;
    if (a.pending_color.size() != b.pending_color.size()) return 0;
    foreach (a.pending_color[i]) if (a.pending_color[i] != b.pending_color[i]) return 0;
    return 1;
  endfunction

  function automatic void dedupe(int d, int s, bit by_position);
    plcr_meter_state keep[$];
    bit              duplicate;
    foreach (meters[d][s][i]) begin
      duplicate = 0;
      foreach (keep[j]) begin
        if (!duplicate && states_match(keep[j], meters[d][s][i], by_position)) duplicate = 1;
      end
      if (!duplicate) keep.push_back(meters[d][s][i]);
    end
    meters[d][s] = keep;
    if (keep.size() > hypothesis_limit)
      fail($sformatf("scoreboard: %0d open histories for %s subscriber %0d", keep.size(), direction_name(d), s));
  endfunction

  function automatic void set_unknown(int d, int s);
    plcr_meter_state m;
    m             = new;
    m.unknown     = 1'b1;
    m.write_cycle = -1;
    meters[d][s].delete();
    meters[d][s].push_back(m);
  endfunction

  function automatic string describe_states(int d, int s);
    string text;
    text = "";
    foreach (meters[d][s][i]) begin
      if (meters[d][s][i].unknown)
        text = {text, " [unknown]"};
      else
        text = {text, $sformatf(" [tc %0d te %0d stamp %0d profile %0d]", meters[d][s][i].committed,
                                meters[d][s][i].excess, meters[d][s][i].stamp, meters[d][s][i].profile)};
    end
    return text;
  endfunction

  // ================================================================
  // Counters
  // ================================================================
  function automatic void count(int d, int index, longint amount);
    count_event_t event_entry;
    count_now[d][index] = count_now[d][index] + amount;
    event_entry.cycle   = cycle;
    event_entry.direction     = d;
    event_entry.index   = index;
    event_entry.amount  = amount;
    count_events.push_back(event_entry);
  endfunction

  function automatic void settle_counts();
    count_event_t event_entry;
    while (count_events.size() > 0 && count_events[0].cycle <= cycle - 16) begin
      event_entry = count_events.pop_front();
      count_settled[event_entry.direction][event_entry.index] =
        count_settled[event_entry.direction][event_entry.index] + event_entry.amount;
    end
  endfunction

  function automatic void clear_counts();
    count_events.delete();
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < 10; i++) begin
        count_now[d][i]     = 0;
        count_settled[d][i] = 0;
      end
    end
  endfunction

  // ================================================================
  // Scoreboard operations
  // ================================================================
  function automatic void history_record(int d, longint issue, int s);
    plcr_op_record entry;
    entry            = new;
    entry.cycle      = issue;
    entry.subscriber = s;
    foreach (meters[d][s][i]) entry.prior.push_back(meters[d][s][i].copy());
    history[d].push_back(entry);
    while (history[d].size() > 0 && history[d][0].cycle < issue - 32) void'(history[d].pop_front());
  endfunction

  // kind 0 descriptor (A), 1 refund (B)
  function automatic void note_distance(int d, int s, longint issue, int kind);
    longint distance;
    if (last_op_cycle[d][s] >= 0) begin
      distance = issue - last_op_cycle[d][s];
      if (distance < 16) distance_cover[last_op_kind[d][s]][kind][distance]++;
    end
    last_op_cycle[d][s] = issue;
    last_op_kind[d][s]  = kind;
    if (s == track_subscriber[d]) begin
      track_ops[d].push_back(issue);
      if (track_ops[d].size() > 256) void'(track_ops[d].pop_front());
    end
  endfunction

  function automatic void model_descriptor(int d, descriptor_t entry, longint tick);
    int color;
    history_record(d, entry.cycle + 1, entry.subscriber);
    note_distance(d, entry.subscriber, entry.cycle + 1, 0);
    foreach (meters[d][entry.subscriber][i]) begin
      if (meters[d][entry.subscriber][i].unknown) begin
        color = ANY_COLOR;
      end else begin
        color = meter_apply(d, meters[d][entry.subscriber][i], OP_DESCRIPTOR, tick, entry.length,
                            entry.color, 1'b0, meter_fold[d][entry.subscriber]);
      end
      meters[d][entry.subscriber][i].pending_seq.push_back(entry.seq);
      meters[d][entry.subscriber][i].pending_color.push_back(color);
    end
  endfunction

  function automatic void model_refund(int d, refund_t entry, longint issue, longint tick);
    int unused;
    history_record(d, issue, entry.subscriber);
    note_distance(d, entry.subscriber, issue, 1);
    foreach (meters[d][entry.subscriber][i]) begin
      if (!meters[d][entry.subscriber][i].unknown)
        unused = meter_apply(d, meters[d][entry.subscriber][i], OP_REFUND, tick, entry.length, 0,
                             entry.bucket, meter_fold[d][entry.subscriber]);
    end
    if (meters[d][entry.subscriber].size() > 1) dedupe(d, entry.subscriber, track_position);
  endfunction

  // A or B operation with no descriptor or refund: a pending register meter
  // request may take it, so every such operation is a candidate.
  function automatic void model_free_op(int d, longint issue, longint tick);
    plcr_meter_state base[$];
    plcr_meter_state candidate;
    int              s;
    free_ops[d]++;
    if (starve_check[d]) fail($sformatf("%s operation at cycle %0d was free during the starved window", direction_name(d), issue));
    if (!request_active || request_direction != d || issue < request_start) return;
    s = request_subscriber;
    if (request_write) begin
      base = meters[d][s];
      foreach (base[i]) begin
        if (!base[i].written) begin
          candidate             = base[i].copy();
          candidate.unknown     = 1'b0;
          candidate.committed   = request_committed;
          candidate.excess      = request_excess;
          candidate.profile     = request_profile;
          candidate.stamp       = tick >>> profile_k(d, request_profile);
          candidate.written     = 1'b1;
          candidate.write_cycle = issue;
          candidate.read_words.delete();
          meters[d][s].push_back(candidate);
        end
      end
    end else begin
      foreach (meters[d][s][i]) begin
        if (!meters[d][s][i].unknown)
          meters[d][s][i].read_words.push_back(refilled_word(d, meters[d][s][i], tick, meter_fold[d][s]));
      end
    end
    dedupe(d, s, track_position);
  endfunction

  function automatic void model_restamp();
    for (int d = 0; d < 2; d++) begin
      for (int s = 0; s < SUBSCRIBERS; s++) begin
        meter_fold[d][s]    = 1'b0;
        last_op_cycle[d][s] = -1;
        foreach (meters[d][s][i]) begin
          if (!meters[d][s][i].unknown)
            meters[d][s][i].stamp = restamp_tick(s) >>> profile_k(d, meters[d][s][i].profile);
        end
        if (meters[d][s].size() > 1) dedupe(d, s, 1'b0);
      end
      history[d].delete();
    end
  endfunction

  // The core went into reset: queued refunds are lost, operations issued in
  // the last cycles may or may not have been written back.
  function automatic void model_stop();
    plcr_meter_state restored;
    for (int d = 0; d < 2; d++) begin
      refund_queue[d].delete();
      in_flight[d].delete();
      foreach (history[d][i]) begin
        if (history[d][i].cycle >= reset_cycle - 12) begin
          foreach (history[d][i].prior[j]) begin
            restored = history[d][i].prior[j].copy();
            meters[d][history[d][i].subscriber].push_back(restored);
          end
        end
      end
      history[d].delete();
      for (int s = 0; s < SUBSCRIBERS; s++) begin
        foreach (meters[d][s][i]) begin
          meters[d][s][i].pending_seq.delete();
          meters[d][s][i].pending_color.delete();
        end
        if (meters[d][s].size() > 1) dedupe(d, s, 1'b0);
      end
    end
    if (request_active) request_core_reset = 1'b1;
    clear_counts();
  endfunction

  function automatic void note_write_position(int d);
    int     s;
    longint position;
    longint earlier;
    longint after;
    bit     same_position;
    s = track_subscriber[d];
    if (write_noted[d] == write_serial[d] || (request_active && request_direction == d)) return;
    same_position = 1'b1;
    position      = meters[d][s][0].write_cycle;
    foreach (meters[d][s][i]) if (meters[d][s][i].write_cycle != position) same_position = 1'b0;
    if (!same_position || position < 0) return;
    earlier = -1;
    after  = -1;
    foreach (track_ops[d][i]) begin
      if (track_ops[d][i] < position) earlier = track_ops[d][i];
      if (track_ops[d][i] > position && after < 0) after = track_ops[d][i];
    end
    if (after < 0) return;
    if (earlier >= 0 && position - earlier < 16) write_before_cover[position - earlier]++;
    if (after - position < 16) write_after_cover[after - position]++;
    write_noted[d] = write_serial[d];
  endfunction

  function automatic void model_decision(int d, descriptor_t entry, int color);
    plcr_meter_state keep[$];
    string           expected;
    int              s;
    int              predicted;
    if (entry.invalid) begin
      if (color != RED)
        fail($sformatf("%s handle %0d for invalid subscriber %0d was %s, expected red", direction_name(d),
                       entry.handle, entry.subscriber, color_name(color)));
      return;
    end
    s        = entry.subscriber;
    expected = "";
    foreach (meters[d][s][i]) begin
      if (meters[d][s][i].pending_seq.size() == 0 || meters[d][s][i].pending_seq[0] != entry.seq)
        fail($sformatf("scoreboard: lost prediction for %s handle %0d", direction_name(d), entry.handle));
      void'(meters[d][s][i].pending_seq.pop_front());
      predicted = meters[d][s][i].pending_color.pop_front();
      expected  = {expected, " ", color_name(predicted)};
      if (predicted == ANY_COLOR || predicted == color) keep.push_back(meters[d][s][i]);
    end
    if (keep.size() == 0)
      fail($sformatf("%s handle %0d (subscriber %0d, length %0d, colour %0d, cycle %0d) was %s, scoreboard expected%s",
                     direction_name(d), entry.handle, s, entry.length, entry.color, entry.cycle, color_name(color),
                     expected));
    meters[d][s] = keep;
    if (keep.size() > 1) dedupe(d, s, track_position);
    if (s == track_subscriber[d] && track_position) note_write_position(d);
  endfunction

  function automatic void close_write();
    plcr_meter_state keep[$];
    int              d;
    int              s;
    d = request_direction;
    s = request_subscriber;
    foreach (meters[d][s][i]) begin
      if (meters[d][s][i].written || request_core_reset) keep.push_back(meters[d][s][i]);
    end
    if (keep.size() == 0)
      fail($sformatf("%s meter write of subscriber %0d was not carried by any free operation", direction_name(d), s));
    foreach (keep[i]) keep[i].written = 1'b0;
    meters[d][s] = keep;
    dedupe(d, s, track_position);
  endfunction

  function automatic void close_read(int d, int s, logic [63:0] word);
    plcr_meter_state keep[$];
    plcr_meter_state fresh;
    bit              any_unknown;
    bit              hit;
    string           options;
    longint          now_units;
    any_unknown = 1'b0;
    foreach (meters[d][s][i]) if (meters[d][s][i].unknown) any_unknown = 1'b1;

    // resynchronise a meter whose history the bench does not know
    if (any_unknown) begin
      if (!profile_known[d][word[63:56]])
        fail($sformatf("%s meter read of subscriber %0d returned unwritten profile %0d", direction_name(d), s, word[63:56]));
      fresh             = new;
      fresh.write_cycle = -1;
      fresh.committed = longint'(word[21:0]);
      fresh.excess    = longint'(word[43:22]);
      fresh.profile   = int'(word[63:56]);
      now_units       = tick_at(cycle) >>> profile_k(d, fresh.profile);
      fresh.stamp     = now_units - ((now_units - longint'(word[55:44])) & 64'd4095);
      meters[d][s].delete();
      meters[d][s].push_back(fresh);
      return;
    end

    options = "";
    foreach (meters[d][s][i]) begin
      hit = 1'b0;
      foreach (meters[d][s][i].read_words[j]) begin
        if (meters[d][s][i].read_words[j] == word) hit = 1'b1;
        if (j < 4) options = {options, $sformatf(" %016h", meters[d][s][i].read_words[j])};
      end
      if (hit) keep.push_back(meters[d][s][i]);
    end
    if (keep.size() == 0)
      fail($sformatf("%s meter read of subscriber %0d returned %016h (tc %0d te %0d stamp %0d profile %0d), scoreboard allows%s",
                     direction_name(d), s, word, word[21:0], word[43:22], word[55:44], word[63:56], options));
    foreach (keep[i]) keep[i].read_words.delete();
    meters[d][s] = keep;
    dedupe(d, s, track_position);
  endfunction

  // ================================================================
  // Pin driver, one call per core cycle at the falling edge
  // ================================================================
  function automatic logic [15:0] take_handle(int d);
    logic [15:0] handle;
    handle = next_handle[d];
    next_handle[d] = next_handle[d] + 1;
    if (next_handle[d] == 0) next_handle[d] = 1;
    return handle;
  endfunction

  function automatic int pick_from(int pool[$], int hot[$], int hot_percent);
    if (hot.size() > 0 && chance(hot_percent)) return hot[random_range(0, hot.size() - 1)];
    if (pool.size() == 0) return 0;
    return pool[random_range(0, pool.size() - 1)];
  endfunction

  function automatic void drive_cycle();
    longint       n;
    desc_inject_t desc_entry;
    refund_inject_t refund_entry;
    bit           have;
    bit           slot_due;
    longint       slot_index;
    n = cycle;
    for (int d = 0; d < 2; d++) begin
      // descriptors
      have = 1'b0;
      if (desc_inject[d].size() > 0 && desc_inject[d][0].cycle < n)
        fail("bench: descriptor injection scheduled in the past");
      slot_due = (run_state == ST_RUN) && (n > first_slot) && ((n - first_slot) % 4 == 0);
      slot_index = (n - first_slot) / 4;
      if (desc_inject[d].size() > 0 && desc_inject[d][0].cycle == n) begin
        desc_entry                = desc_inject[d].pop_front();
        have                      = 1'b1;
        desc_subscriber_drive[d]  = desc_entry.subscriber[11:0];
        desc_length_drive[d]      = desc_entry.length[13:0];
        desc_color_drive[d]       = desc_entry.color[1:0];
        desc_handle_drive[d]      = (desc_entry.handle >= 0) ? desc_entry.handle[15:0] : take_handle(d);
      end else if (traffic_desc_on[d] && slot_due && n < traffic_until[d] &&
                   !(traffic_gap_period[d] > 0 && (slot_index % traffic_gap_period[d]) == 0) &&
                   chance(traffic_desc_percent[d])) begin
        have                      = 1'b1;
        desc_subscriber_drive[d]  = pick_from(traffic_pool[d], traffic_hot[d], traffic_hot_percent[d]);
        desc_length_drive[d]      = random_range(traffic_len_min[d], traffic_len_max[d]);
        desc_color_drive[d]       = (traffic_color_mode[d] == 0) ? 2'd0 :
                                    (traffic_color_mode[d] == 1) ? random_range(0, 2) : random_range(0, 3);
        desc_handle_drive[d]      = take_handle(d);
      end
      desc_valid_drive[d] = have;
      if (!have) begin
        desc_subscriber_drive[d] = random_range(0, 4095);
        desc_length_drive[d]     = random_range(0, 16383);
        desc_color_drive[d]      = random_range(0, 3);
        desc_handle_drive[d]     = random_range(0, 65535);
      end

      // refunds
      if (refund_single[d]) begin
        refund_single[d]   = 1'b0;
        rfd_valid_drive[d] = 1'b0;
      end
      if (refund_inject[d].size() > 0 && refund_inject[d][0].cycle < n)
        fail("bench: refund injection scheduled in the past");
      if (refund_inject[d].size() > 0 && refund_inject[d][0].cycle == n) begin
        refund_entry            = refund_inject[d].pop_front();
        rfd_valid_drive[d]      = 1'b1;
        rfd_subscriber_drive[d] = refund_entry.subscriber[11:0];
        rfd_length_drive[d]     = refund_entry.length[13:0];
        rfd_bucket_drive[d]     = refund_entry.bucket;
        refund_single[d]        = 1'b1;
        refund_holding[d]       = 1'b0;
      end else if (refund_holding[d]) begin
        rfd_valid_drive[d] = 1'b1;
      end else if (traffic_refund_on[d] && n < traffic_until[d] && chance(traffic_refund_percent[d])) begin
        rfd_valid_drive[d]      = 1'b1;
        rfd_subscriber_drive[d] = pick_from(traffic_refund_pool[d], traffic_hot[d], traffic_refund_hot_percent[d]);
        rfd_length_drive[d]     = random_range(traffic_refund_len_min[d], traffic_refund_len_max[d]);
        if (traffic_refund_bucket[d] >= 0)
          rfd_bucket_drive[d]   = 1'(traffic_refund_bucket[d]);
        else
          rfd_bucket_drive[d]   = random_range(0, 1);
        refund_holding[d]       = 1'b1;
      end else begin
        rfd_valid_drive[d]      = 1'b0;
        rfd_subscriber_drive[d] = random_range(0, 4095);
        rfd_length_drive[d]     = random_range(0, 16383);
        rfd_bucket_drive[d]     = random_range(0, 1);
      end
    end
  endfunction

  // ================================================================
  // Monitor and scoreboard step, one call per core cycle
  // ================================================================
  function automatic void accept_descriptor(int d, longint n);
    descriptor_t entry;
    entry.seq        = next_seq[d];
    next_seq[d]      = next_seq[d] + 1;
    entry.cycle      = n;
    entry.handle     = desc_handle_drive[d];
    entry.subscriber = int'(desc_subscriber_drive[d]);
    entry.length     = int'(desc_length_drive[d]);
    entry.color      = int'(desc_color_drive[d]);
    entry.invalid    = entry.subscriber >= SUBSCRIBERS;
    if (trace_on)
      $display("TRACE %0d %s desc %0d %0d %0d %0d", n, direction_name(d), entry.subscriber, entry.length,
               entry.color, entry.handle);
    if (entry.color == 3) count(d, 9, 1);
    if (entry.invalid)
      count(d, 6, 1);
    else
      model_descriptor(d, entry, tick_at(n + 6));
    in_flight[d].push_back(entry);
  endfunction

  function automatic void check_decisions(int d, longint n);
    descriptor_t entry;
    longint      latency;
    int          color;
    if (dec_valid_of(d)) begin
      if (in_flight[d].size() == 0)
        fail($sformatf("%s decision (handle %0d) with no descriptor in flight", direction_name(d), dec_handle_of(d)));
      entry   = in_flight[d].pop_front();
      latency = n - entry.cycle;
      color   = int'(dec_color_of(d));
      if (trace_on) $display("TRACE %0d %s dec %0d %0d", n, direction_name(d), dec_handle_of(d), color);

      // assertion: fixed decision latency, decisions in descriptor order
      if (latency != LATENCY)
        fail($sformatf("%s decision latency %0d cycles for handle %0d, expected %0d", direction_name(d), latency,
                       entry.handle, LATENCY));
      if (dec_handle_of(d) != entry.handle)
        fail($sformatf("%s decision handle %0d, expected %0d", direction_name(d), dec_handle_of(d), entry.handle));
      if (color == 3) fail($sformatf("%s decision colour code 3", direction_name(d)));

      model_decision(d, entry, color);
      count(d, color, 1);
      if (color == RED) count(d, 3, entry.length);
      if (color == GREEN) green_bytes[d][entry.subscriber % SUBSCRIBERS] += entry.length;
      if (color == YELLOW) yellow_bytes[d][entry.subscriber % SUBSCRIBERS] += entry.length;
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      decisions_total++;
      if (n >= window_start && n < window_end) window_decisions[d]++;
      if (case_record) begin
        case_handles[d].push_back(entry.handle);
        case_colors[d].push_back(color);
      end
    end else if (outputs_valid && (dec_handle_of(d) != 0 || dec_color_of(d) != 0)) begin
      fail($sformatf("%s decision handle or colour not zero while dec_valid is low", direction_name(d)));
    end

    // a decision due before the core reset acted must have been seen
    while (in_flight[d].size() > 0 && in_flight[d][0].cycle + LATENCY < n) begin
      if (reset_seen && in_flight[d][0].cycle + LATENCY >= reset_cycle + 1)
        void'(in_flight[d].pop_front());
      else
        fail($sformatf("%s decision for handle %0d (cycle %0d) missing", direction_name(d), in_flight[d][0].handle,
                       in_flight[d][0].cycle));
    end
  endfunction

  function automatic void observe_refund_pins(int d, longint n);
    refund_t entry;
    int      written;
    if (!(rfd_valid_drive[d] && rfd_ready_of(d))) return;
    refund_holding[d] = 1'b0;
    if (run_state != ST_RUN)
      fail($sformatf("%s refund accepted while the core is not running", direction_name(d)));
    entry.cycle      = n + 1;
    entry.subscriber = int'(rfd_subscriber_drive[d]);
    entry.length     = int'(rfd_length_drive[d]);
    entry.bucket     = rfd_bucket_drive[d];
    if (trace_on)
      $display("TRACE %0d %s refund %0d %0d %0d", n, direction_name(d), entry.subscriber, entry.length, entry.bucket);
    if (n >= window_start && n < window_end) window_refunds[d]++;
    if (entry.subscriber >= SUBSCRIBERS) begin
      count(d, 7, 1);
    end else begin
      refund_queue[d].push_back(entry);
    end
    written = 0;
    foreach (refund_queue[d][i]) if (refund_queue[d][i].cycle <= n + 1) written++;
    if (written > 64)
      fail($sformatf("%s refund queue holds %0d refunds, over its 64 entries (rfd_ready did not hold off)", direction_name(d),
                     written));
  endfunction

  // The core reset holds from core_reset_edges after the cycle in which
  // rst_n fell until as many edges after the cycle in which it rose. The
  // slot check sees the reset only at the next missing slot_start, up to
  // three cycles later, so the quiet outputs are also checked from this.
  function automatic bit core_in_reset(longint n);
    if (core_reset_edges < 0) return 0;

    // A fall in this cycle may not be recorded yet, because the code that
    // drives rst_n and this check run on the same falling clk edge.
    if (rst_n !== 1'b1 && rst_fall_cycle < rst_rise_cycle) return 0;
    if (n < rst_fall_cycle + core_reset_edges) return 0;
    return rst_n !== 1'b1 || rst_rise_cycle < rst_fall_cycle || n < rst_rise_cycle + core_reset_edges;
  endfunction

  function automatic void observe_cycle();
    longint  n;
    logic    slot_now;
    bit      quiet;
    int      phase;
    refund_t entry;
    n  = cycle;
    slot_now = slot_start;
    settle_counts();
    if (n > cycle_limit) fail("watchdog: run exceeded its cycle budget");

    // slot and reset state; a short pulse can end before the slot check notices it
    if (rst_n !== 1'b1) rst_low_cycle = n;
    case (run_state)
      ST_RESET: begin
        if (rst_n === 1'b1) begin
          release_cycle = rst_low_cycle + 1;
          run_state     = bist_mode ? ST_BIST : ST_WAIT;
          outputs_valid = 1'b1;
        end
      end
      ST_WAIT: begin
        if (rst_n !== 1'b1) begin
          reset_cycle = n;
          run_state   = ST_RESET;
        end else if (slot_now) begin
          if (n - release_cycle < RESTAMP_CYCLES || n - release_cycle > RESTAMP_CYCLES + 4)
            fail($sformatf("first slot_start %0d cycles after rst_n rose, expected the %0d-cycle restamp pass",
                           n - release_cycle, RESTAMP_CYCLES));
          first_slot = n;
          last_slot  = n;
          epoch      = n - RESTAMP_CYCLES;
          core_reset_edges = int'(n - rst_rise_cycle - RESTAMP_CYCLES);
          reset_seen = 1'b0;
          run_state  = ST_RUN;
          if (trace_on) $display("TRACE %0d reset", epoch);
          model_restamp();
        end
      end
      ST_RUN: begin
        if (rst_n !== 1'b1 && !reset_seen) begin
          reset_seen  = 1'b1;
          reset_cycle = n;
        end
        if (slot_now != ((n - first_slot) % 4 == 0)) begin
          if (reset_seen && !slot_now) begin
            model_stop();
            run_state = ST_RESET;
          end else begin
            fail($sformatf("slot_start %0d in slot phase %0d", slot_now, (n - first_slot) % 4));
          end
        end
        if (slot_now) last_slot = n;
      end
      default: begin
        if (rst_n !== 1'b1) begin
          reset_cycle = n;
          run_state   = ST_RESET;
        end
      end
    endcase

    // assertion: quiet outputs in reset, during the restamp pass and in BIST
    quiet = (run_state == ST_WAIT) || (run_state == ST_BIST) ||
            (run_state == ST_RESET && outputs_valid && n >= reset_cycle + 4) || core_in_reset(n);
    if ((run_state == ST_WAIT || run_state == ST_RUN) && (bist_done !== 1'b0 || bist_fail !== 1'b0))
      fail("bist_done or bist_fail high outside BIST mode");
    if (quiet) begin
      if (slot_now === 1'b1) fail("slot_start high in reset, restamp or BIST");
      for (int d = 0; d < 2; d++) begin
        if (rfd_ready_of(d) === 1'b1) fail($sformatf("%s_rfd_ready high in reset, restamp or BIST", direction_name(d)));
        if (dec_valid_of(d) === 1'b1)
          fail($sformatf("%s_dec_valid high in reset, restamp or BIST, %0d cycles after rst_n last fell",
                         direction_name(d), n - rst_fall_cycle));
      end
    end

    for (int d = 0; d < 2; d++) begin
      if (run_state == ST_RUN) begin
        phase = int'((n - first_slot) % 4);

        // operation A: descriptor, else free
        if (desc_valid_drive[d]) begin
          if (slot_now) accept_descriptor(d, n);
          else count(d, 8, 1);
        end else if (slot_now) begin
          model_free_op(d, n + 1, tick_at(n + 6));
        end

        // operation B: queue head read at the end of phase 1, issued in phase 3
        if (phase == 1 && n == last_slot + 1) begin
          if (refund_queue[d].size() > 0 && refund_queue[d][0].cycle < n) begin
            entry = refund_queue[d].pop_front();
            model_refund(d, entry, n + 2, tick_at(n + 7));
            count(d, 4, 1);
            count(d, 5, entry.length);
          end else begin
            model_free_op(d, n + 2, tick_at(n + 7));
          end
        end
      end else if (run_state == ST_WAIT && desc_valid_drive[d]) begin
        if (n < release_cycle + 6) fail("bench: descriptor driven in the cycles where the core leaves reset");
        count(d, 8, 1);
      end
      observe_refund_pins(d, n);
      if (outputs_valid) check_decisions(d, n);
    end
  endfunction

  always @(negedge clk) begin
    if (!failed) begin
      drive_cycle();
      observe_cycle();
    end
  end

  // the edge that ends this cycle is the first to sample rst_n high or low
  always @(posedge rst_n) rst_rise_cycle = cycle;
  always @(negedge rst_n) rst_fall_cycle = cycle;

  // ================================================================
  // Register-port assertions
  // ================================================================
  always @(posedge reg_clk) reg_req_at_edge = reg_req;

  // +reg_trace: register-port pins at every rising reg_clk edge
  bit reg_trace_on = 1'b0;
  initial reg_trace_on = $test$plusargs("reg_trace");
  always @(posedge reg_clk) begin
    if (reg_trace_on)
      $display("REG %0d rst_n %b reg_rst_n %b req %b we %b addr %03h ack %b rdata %08h", cycle, rst_n, reg_rst_n, reg_req,
               reg_we, reg_addr, reg_ack, reg_rdata);
  end

  // The port may act for up to three edges after reg_rst_n falls, however
  // short the pulse, so those edges are not checked.
  int reg_fall_age = 1000;

  always @(negedge reg_clk) begin
    if (reg_rst_n !== 1'b1)
      reg_reset_low++;
    else
      reg_reset_low = 0;
    if (reg_reset_low == 1)
      reg_fall_age = 1;
    else if (reg_fall_age < 1000)
      reg_fall_age++;
    if (reg_fall_age > 3) begin
      // assertion: reg_ack only after reg_req, and held until reg_req falls
      if (reg_ack === 1'b1 && !reg_ack_before && !reg_req_at_edge)
        fail("reg_ack rose without reg_req");
      if (reg_ack !== 1'b1 && reg_ack_before && reg_req_at_edge && reg_reset_low == 0)
        fail("reg_ack fell while reg_req was still high");
    end
    if (reg_reset_low > 3 && reg_ack === 1'b1) fail("reg_ack high during register-port reset");
    reg_ack_before = (reg_ack === 1'b1) && reg_fall_age > 3;
  end

  // assertion: mode pins move only under reset. bist_mode needs rst_n sampled
  // low by three clk edges, because the pin reaches the logic before the
  // synchronized reset does, and it must not move as rst_n rises.
  int     rst_low_edges = 0;
  longint bist_mode_moved = -1;
  bit     mode_violation_allowed = 1'b0;
  int     mode_violations = 0;

  always @(posedge clk) rst_low_edges <= (rst_n !== 1'b0) ? 0 : (rst_low_edges < 1000) ? rst_low_edges + 1 : 1000;

  function automatic void mode_pin_violation(string reason);
    if (mode_violation_allowed) begin
      mode_violations++;
      $display("mode pin assertion: %s (cycle %0d), flagged as expected", reason, cycle);
    end else begin
      fail(reason);
    end
  endfunction

  always @(bist_mode) begin
    if (cycle > 0) begin
      bist_mode_moved = cycle;
      if (rst_n !== 1'b0 || rst_low_edges < 3) mode_pin_violation("bist_mode changed before rst_n had been low at three clk edges");
    end
  end

  always @(posedge rst_n) begin
    if (cycle > 0 && bist_mode_moved == cycle) mode_pin_violation("bist_mode changed in the cycle in which rst_n rose");
  end

  always @(test_mode) begin
    if (cycle > 0 && (rst_n !== 1'b0 || reg_rst_n !== 1'b0)) fail("test_mode changed while a reset was high");
  end

  // ================================================================
  // Register-port driver (four-phase handshake on reg_clk)
  // ================================================================
  // One process drives the port, so that the handshake is compiled once;
  // reg_access posts a request to it and waits. An access starts at the
  // next falling edge of reg_clk, or at once with immediate set (for an
  // access in the first cycle after a reset). It returns with aborted set
  // when reg_rst_n falls during the access.
  bit          call_pending;
  bit          call_write;
  logic [11:0] call_address;
  logic [31:0] call_data;
  bit          call_immediate;
  int          call_limit;
  logic [31:0] call_result;
  bit          call_aborted;
  bit          call_hold = 1'b0;
  longint      call_req_cycle;
  longint      call_ack_cycle;
  int          reg_phase = 0;

  // core cycle, modulo 10, of the falling reg_clk edges that launch requests
  always @(negedge reg_clk) reg_phase = int'(cycle % 10);

  initial begin : register_driver
    int waited;
    call_pending = 1'b0;
    forever begin
      wait (call_pending);
      call_aborted = 1'b0;
      call_result  = '0;
      if (!call_immediate) @(negedge reg_clk);
      reg_req       = 1'b1;
      reg_we        = call_write;
      reg_addr      = call_address;
      reg_wdata     = call_write ? call_data : 32'h0;
      call_req_cycle = cycle;
      count_low     = count_settled;
      waited        = 0;
      forever begin
        @(negedge reg_clk);
        if (reg_rst_n !== 1'b1 && !call_hold) begin
          reg_req      = 1'b0;
          call_aborted = 1'b1;
          break;
        end
        if (reg_ack === 1'b1) break;
        waited++;
        if (waited > call_limit)
          fail($sformatf("watchdog: register access to 0x%03h never acknowledged", call_address));
      end
      if (!call_aborted) begin
        call_result   = reg_rdata;
        reg_ack_cycle = cycle;
        call_ack_cycle = cycle;
        reg_req       = 1'b0;
        waited        = 0;
        forever begin
          @(negedge reg_clk);
          if (reg_rst_n !== 1'b1) break;
          if (reg_ack !== 1'b1) break;
          waited++;
          if (waited > 16) fail($sformatf("watchdog: reg_ack for 0x%03h stayed high after reg_req fell", call_address));
        end
      end
      call_pending = 1'b0;
    end
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit aborted,
                            input bit immediate = 1'b0, input int limit = REG_LIMIT);
    call_write     = write;
    call_address   = address;
    call_data      = data;
    call_immediate = immediate;
    call_limit     = limit;
    call_hold      = 1'b0;
    call_pending   = 1'b1;
    wait (!call_pending);
    read_data = call_result;
    aborted   = call_aborted;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input bit immediate = 1'b0);
    bit aborted;
    reg_access(1'b0, address, 32'h0, data, aborted, immediate);
    if (aborted) fail($sformatf("register read of 0x%03h cut by a register-port reset", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input bit immediate = 1'b0);
    logic [31:0] unused;
    bit          aborted;
    reg_access(1'b1, address, data, unused, aborted, immediate);
    if (aborted) fail($sformatf("register write of 0x%03h cut by a register-port reset", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  task automatic check_port_status(input bit aborted, input bit rejected, input string what);
    logic [31:0] value;
    reg_read(ADDR_PORT_STATUS, value);
    if (value[1] !== aborted || value[2] !== rejected)
      fail($sformatf("%s: PORT_STATUS 0x%08h, expected aborted %0d rejected %0d", what, value, aborted, rejected));
  endtask

  task automatic write_profile(int d, int index, logic [127:0] word);
    for (int i = 0; i < 4; i++) reg_write(ADDR_PRF_DATA0 + i, word[32 * i +: 32]);
    reg_write(ADDR_PRF_CMD, (32'd1 << 9) | (32'(d) << 8) | 32'(index));
    profile_word[d][index]  = word;
    profile_known[d][index] = 1'b1;
    if (trace_on)
      $display("TRACE %0d %s profile %0d %0d %0d %0d %0d", cycle, direction_name(d), index, word[31:0], word[63:32],
               word[95:64], word[127:96]);
  endtask

  task automatic check_profile(int d, int index);
    logic [31:0] value;
    reg_write(ADDR_PRF_CMD, (32'(d) << 8) | 32'(index));
    for (int i = 0; i < 4; i++) begin
      reg_read(ADDR_PRF_DATA0 + i, value);
      if (value !== profile_word[d][index][32 * i +: 32])
        fail($sformatf("%s profile %0d word %0d read 0x%08h, expected 0x%08h", direction_name(d), index, i, value,
                       profile_word[d][index][32 * i +: 32]));
    end
  endtask

  // A register meter write is admitted in whichever free operation comes
  // first after the core sees it, which the pins do not show. The
  // scoreboard keeps one history per candidate operation and lets later
  // decisions and reads pick; tests that need one exact state write full
  // buckets (any refill caps) or use a zero-rate profile.
  task automatic write_meter(int d, int s, longint tc, longint te, int profile);
    logic [31:0] unused;
    bit          aborted;
    if (!profile_known[d][profile]) fail($sformatf("bench: meter write with unwritten profile %0d", profile));
    if (!staged_valid || staged_committed != tc) reg_write(ADDR_MTR_DATA0, 32'(tc));
    if (!staged_valid || staged_excess != te) reg_write(ADDR_MTR_DATA1, 32'(te));
    if (!staged_valid || staged_profile != profile) reg_write(ADDR_MTR_DATA2, 32'(profile));
    staged_valid     = 1'b1;
    staged_committed = tc;
    staged_excess    = te;
    staged_profile   = profile;
    if (track_position && s == track_subscriber[d]) dedupe(d, s, 1'b0);
    request_direction        = d;
    request_subscriber = s;
    request_write      = 1'b1;
    request_committed  = tc;
    request_excess     = te;
    request_profile    = profile;
    request_core_reset = 1'b0;
    request_start      = cycle;
    request_active     = 1'b1;
    write_serial[d]++;
    reg_access(1'b1, ADDR_MTR_CMD, (32'd1 << 13) | (32'(d) << 12) | 32'(s), unused, aborted);
    request_active = 1'b0;
    if (aborted) fail("bench: meter write cut by a register-port reset");
    close_write();
    reserved[d][s] = 1'b1;
    if (trace_on) $display("TRACE %0d %s mwrite %0d %0d %0d %0d", cycle, direction_name(d), s, tc, te, profile);
  endtask

  task automatic write_full(int d, int s, int profile);
    write_meter(d, s, profile_cmax(d, profile), profile_emax(d, profile), profile);
  endtask

  task automatic start_meter_read(int d, int s, output bit aborted, input bit immediate = 1'b0,
                                  input int limit = REG_LIMIT);
    logic [31:0] unused;
    request_direction        = d;
    request_subscriber = s;
    request_write      = 1'b0;
    request_core_reset = 1'b0;
    request_start      = cycle;
    request_active     = 1'b1;
    reg_access(1'b1, ADDR_MTR_CMD, (32'(d) << 12) | 32'(s), unused, aborted, immediate, limit);
    request_active   = 1'b0;
    staged_valid = 1'b0;
    if (aborted) begin
      foreach (meters[d][s][i]) meters[d][s][i].read_words.delete();
    end
  endtask

  task automatic finish_meter_read(int d, int s, output logic [63:0] word);
    logic [31:0] value;
    reg_read(ADDR_MTR_DATA0, value);
    word[21:0] = value[21:0];
    reg_read(ADDR_MTR_DATA1, value);
    word[43:22] = value[21:0];
    reg_read(ADDR_MTR_DATA2, value);
    word[55:44] = value[27:16];
    word[63:56] = value[7:0];
    close_read(d, s, word);
  endtask

  task automatic read_meter(int d, int s, output logic [63:0] word, input int limit = REG_LIMIT);
    bit aborted;
    start_meter_read(d, s, aborted, 1'b0, limit);
    if (aborted) fail("bench: meter read cut by a register-port reset");
    finish_meter_read(d, s, word);
  endtask

  task automatic check_counter(int d, int index);
    logic [31:0] value;
    bit          aborted;
    longint      low;
    longint      high;
    reg_access(1'b0, ((d == 0) ? 12'h100 : 12'h200) + 12'(index), 32'h0, value, aborted);
    if (aborted) fail("counter read cut by a register-port reset");
    low  = count_low[d][index] & 64'hFFFF_FFFF;
    high = count_now[d][index] & 64'hFFFF_FFFF;
    if (longint'(value) < low || longint'(value) > high)
      fail($sformatf("%s counter %0d (%s) read %0d, scoreboard %0d..%0d", direction_name(d), index, counter_name(index),
                     value, low, high));
  endtask

  task automatic check_all_counters();
    for (int d = 0; d < 2; d++) for (int i = 0; i < 10; i++) check_counter(d, i);
  endtask

  // ================================================================
  // Run helpers
  // ================================================================
  task automatic wait_cycles(int count_cycles);
    repeat (count_cycles) @(negedge clk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) @(negedge clk);
  endtask

  task automatic wait_running();
    while (run_state != ST_RUN) @(negedge clk);
  endtask

  // next phase-0 cycle at least margin cycles ahead
  function automatic longint next_slot(int margin);
    longint target;
    target = cycle + margin;
    return first_slot + ((target - first_slot + 3) / 4) * 4;
  endfunction

  task automatic stop_traffic();
    for (int d = 0; d < 2; d++) begin
      traffic_desc_on[d]   = 1'b0;
      traffic_refund_on[d] = 1'b0;
    end
  endtask

  task automatic drain();
    int guard;
    stop_traffic();
    guard = 0;
    while (refund_holding[0] || refund_holding[1] || refund_queue[0].size() > 0 || refund_queue[1].size() > 0 ||
           in_flight[0].size() > 0 || in_flight[1].size() > 0 || desc_inject[0].size() > 0 ||
           desc_inject[1].size() > 0 || refund_inject[0].size() > 0 || refund_inject[1].size() > 0) begin
      @(negedge clk);
      guard++;
      if (guard > 20000) fail("watchdog: traffic did not drain");
    end
    wait_cycles(24);
  endtask

  task automatic power_up();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(40);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_running();
  endtask

  task automatic core_reset_pulse(int low_cycles, real release_offset_ns);
    @(negedge clk);
    rst_n = 1'b0;
    staged_valid = 1'b0;
    wait_cycles(low_cycles);
    if (release_offset_ns > 0.0) #(release_offset_ns * 1ns);
    rst_n = 1'b1;
  endtask

  function automatic void inject_descriptor(int d, longint at_cycle, int s, int length, int color, int handle = -1);
    desc_inject_t entry;
    int           position;
    entry.cycle      = at_cycle;
    entry.subscriber = s;
    entry.length     = length;
    entry.color      = color;
    entry.handle     = handle;
    position = desc_inject[d].size();
    while (position > 0 && desc_inject[d][position - 1].cycle > at_cycle) position--;
    if (position > 0 && desc_inject[d][position - 1].cycle == at_cycle)
      fail("bench: two descriptor injections in one cycle");
    desc_inject[d].insert(position, entry);
  endfunction

  function automatic void inject_refund(int d, longint at_cycle, int s, int length, bit bucket);
    refund_inject_t entry;
    int             position;
    entry.cycle      = at_cycle;
    entry.subscriber = s;
    entry.length     = length;
    entry.bucket     = bucket;
    position = refund_inject[d].size();
    while (position > 0 && refund_inject[d][position - 1].cycle > at_cycle) position--;
    if (position > 0 && refund_inject[d][position - 1].cycle == at_cycle)
      fail("bench: two refund injections in one cycle");
    refund_inject[d].insert(position, entry);
  endfunction

  // an unused subscriber of the given bank
  function automatic int pick_subscriber(int d, int bank);
    int s;
    for (int tries = 0; tries < 1000; tries++) begin
      s = bank * 256 + random_range(0, 255);
      if (!reserved[d][s]) begin
        reserved[d][s] = 1'b1;
        return s;
      end
    end
    fail("bench: no free subscriber left");
    return 0;
  endfunction

  function automatic logic [127:0] random_profile();
    int     k;
    longint cr;
    longint er;
    k  = random_range(0, 3);
    cr = longint'(random_range(300, 6000)) << k;
    er = longint'(random_range(0, 4000)) << k;
    return make_profile(cr, er, k, random_range(1600, 24000), random_range(0, 24000), random_range(0, 1),
                        random_range(0, 1));
  endfunction

  function automatic void configure_traffic(int d, int desc_percent, int refund_percent, int len_min, int len_max,
                                            int color_mode);
    traffic_desc_percent[d]       = desc_percent;
    traffic_refund_percent[d]     = refund_percent;
    traffic_len_min[d]            = len_min;
    traffic_len_max[d]            = len_max;
    traffic_refund_len_min[d]     = len_min;
    traffic_refund_len_max[d]     = len_max;
    traffic_color_mode[d]         = color_mode;
    traffic_gap_period[d]         = 0;
    traffic_until[d]              = 64'h7FFF_FFFF_FFFF;
    traffic_desc_on[d]            = desc_percent > 0;
    traffic_refund_on[d]          = refund_percent > 0;
  endfunction

  // profiles 1..count and a pool of subscribers with full buckets
  task automatic standard_setup(int profiles, int pool_size);
    int s;
    for (int d = 0; d < 2; d++) begin
      for (int p = 1; p <= profiles; p++) write_profile(d, p, random_profile());
    end
    for (int d = 0; d < 2; d++) begin
      traffic_pool[d].delete();
      traffic_refund_pool[d].delete();
      for (int p = 1; p <= profiles; p++) begin
        for (int i = p - 1; i < pool_size; i += profiles) begin
          s = pick_subscriber(d, i % NUM_BANKS);
          write_full(d, s, p);
          traffic_pool[d].push_back(s);
          traffic_refund_pool[d].push_back(s);
        end
      end
    end
  endtask

  function automatic void print_latency();
    if (decisions_total > 0) begin
      $display("FIGURE latency_max_cycles %0d", latency_max);
      $display("FIGURE latency_min_cycles %0d", latency_min);
    end
  endfunction

  // ================================================================
  // Run: workload
  // ================================================================
  task automatic test_workload();
    int          quiet[2];
    logic [63:0] word;
    longint      poll_end;
    longint      window_cycles;
    bit          aborted;
    real         per_decision;
    real         per_refund;
    real         value;
    cycle_limit = 120000;
    power_up();
    standard_setup(8, 32);
    for (int d = 0; d < 2; d++) begin
      quiet[d] = pick_subscriber(d, 3);
      write_full(d, quiet[d], 1);
    end

    for (int d = 0; d < 2; d++) begin
      configure_traffic(d, 100, 100, 40, 1500, 1);
      traffic_refund_len_max[d]     = 600;
      traffic_hot[d].delete();
      traffic_hot[d].push_back(traffic_pool[d][0]);
      traffic_hot[d].push_back(traffic_pool[d][9]);
      traffic_hot_percent[d]        = 25;
      traffic_refund_hot_percent[d] = 25;
    end

    // window of 2,560 slots after the refund queues have filled
    window_cycles = 4 * 2560;
    window_start  = next_slot(400);
    window_end    = window_start + window_cycles;
    for (int d = 0; d < 2; d++) traffic_until[d] = window_end;
    wait_until(window_start);

    // counter polling, then a meter read that must wait for the window to end
    poll_end = window_start + (window_cycles * 6) / 10;
    while (cycle < poll_end) begin
      for (int d = 0; d < 2; d++) begin
        for (int i = 0; i < 10; i++) if (cycle < poll_end) check_counter(d, i);
      end
    end
    start_meter_read(0, quiet[0], aborted, 1'b0, 4000);
    if (reg_ack_cycle < window_end)
      fail($sformatf("us meter read completed at cycle %0d inside the busy window ending %0d", reg_ack_cycle,
                     window_end));
    finish_meter_read(0, quiet[0], word);
    drain();
    read_meter(1, quiet[1], word);
    check_all_counters();

    per_decision = 0.0;
    per_refund   = 0.0;
    for (int d = 0; d < 2; d++) begin
      if (window_decisions[d] == 0 || window_refunds[d] == 0) fail("no decisions or refunds in the window");
      value = real'(window_cycles) / real'(window_decisions[d]);
      if (value > per_decision) per_decision = value;
      value = real'(window_cycles) / real'(window_refunds[d]);
      if (value > per_refund) per_refund = value;
      $display("workload %s: %0d decisions, %0d refunds accepted in %0d cycles", direction_name(d), window_decisions[d],
               window_refunds[d], window_cycles);
    end
    $display("FIGURE cycles_per_decision %0.3f", per_decision);
    $display("FIGURE cycles_per_refund %0.3f", per_refund);
    if (per_decision > 4.0) fail("cycles per decision above 4.0");
    if (per_refund > 4.0) fail("cycles per refund above 4.0");
  endtask

  // ================================================================
  // Run: storm
  // ================================================================
  task automatic storm_writes(int hot[2], int writes);
    longint tc;
    longint te;
    int     profile;
    int     d;
    for (int w = 0; w < writes; w++) begin
      d       = w % 2;
      profile = ((w / 2) % 3 == 2) ? 4 : 3;
      tc      = ((w / 2) % 2 == 0) ? profile_cmax(d, profile) : 0;
      te      = ((w / 2) % 4 == 1) ? profile_emax(d, profile) / 2 : 0;
      write_meter(d, hot[d], tc, te, profile);
    end
  endtask

  task automatic test_storm();
    int    hot[2];
    int    neighbours[2][$];
    int    missing;
    string text;
    cycle_limit = 150000;
    power_up();
    for (int d = 0; d < 2; d++) begin
      write_profile(d, 1, make_profile(300, 200, 0, 200, 300, 0, 1));
      write_profile(d, 2, make_profile(1200, 200, 2, 150, 400, 1, 0));
      write_profile(d, 3, make_profile(0, 0, 0, 4000, 2000, 0, 0));
      write_profile(d, 4, make_profile(3, 1, 3, 1000, 1000, 1, 1));
    end
    for (int d = 0; d < 2; d++) begin
      hot[d] = pick_subscriber(d, 4 + d);
      track_subscriber[d] = hot[d];
      write_full(d, hot[d], 1 + d);
      neighbours[d].delete();
      for (int i = 0; i < 4; i++) begin
        neighbours[d].push_back(pick_subscriber(d, (i == 0) ? hot[d] / 256 : i));
        write_full(d, neighbours[d][i], 1 + (i % 2));
      end
    end

    // descriptors and refunds of one subscriber at every distance
    for (int d = 0; d < 2; d++) begin
      configure_traffic(d, 100, 60, 8, 300, 1);
      traffic_pool[d]               = neighbours[d];
      traffic_refund_pool[d]        = neighbours[d];
      traffic_hot[d]                = '{hot[d]};
      traffic_hot_percent[d]        = 60;
      traffic_refund_hot_percent[d] = 60;
    end
    wait_cycles(6000);
    drain();
    missing = 0;
    text    = "";
    for (int older = 0; older < 2; older++) begin
      for (int younger = 0; younger < 2; younger++) begin
        for (int distance = 2; distance <= 12; distance += 2) begin
          if (((distance % 4) == 0) == (older == younger)) begin
            text = {text, $sformatf(" %s%s%0d:%0d", older ? "R" : "D", younger ? "R" : "D", distance,
                                    distance_cover[older][younger][distance])};
            if (distance_cover[older][younger][distance] == 0) missing++;
          end
        end
      end
    end
    $display("storm distance cover (D descriptor, R refund):%s", text);
    if (missing > 0) fail($sformatf("storm: %0d same-subscriber distance pairs never issued", missing));

    // register writes into the same subscriber: free A in gap slots, B busy
    track_position = 1'b1;
    for (int d = 0; d < 2; d++) begin
      configure_traffic(d, 100, 100, 1, 250, 1);
      traffic_gap_period[d]         = 5;
      traffic_pool[d]               = neighbours[d];
      traffic_refund_pool[d]        = neighbours[d];
      traffic_hot[d]                = '{hot[d]};
      traffic_hot_percent[d]        = 35;
      traffic_refund_hot_percent[d] = 20;
      traffic_refund_len_max[d]     = 120;
    end
    wait_cycles(400);
    storm_writes(hot, 64);

    // then free B with A busy
    for (int d = 0; d < 2; d++) begin
      traffic_gap_period[d] = 0;
      traffic_refund_on[d]  = 1'b0;
    end
    wait_cycles(400);
    storm_writes(hot, 64);
    drain();

    text    = "";
    missing = 0;
    for (int distance = 2; distance <= 12; distance += 2) begin
      text = {text, $sformatf(" before%0d:%0d after%0d:%0d", distance, write_before_cover[distance], distance,
                              write_after_cover[distance])};
      if (distance <= 8 && (write_before_cover[distance] == 0 || write_after_cover[distance] == 0)) missing++;
    end
    $display("storm meter write positions resolved:%s", text);
    if (missing > 0) fail("storm: register meter writes not seen at every distance from 2 to 8");
    track_position = 1'b0;
    check_all_counters();
  endtask

  // ================================================================
  // Run: rates
  // ================================================================
  task automatic test_rates();
    int     members[2][$];
    int     profile_of[2][$];
    longint started;
    longint stopped;
    real    span_ns;
    real    nominal_bytes;
    real    rate_bps[2][3];
    real    excess_bps[2][3];
    real    measured;
    real    slack;
    longint burst;
    longint total;
    cycle_limit = 120000;
    power_up();

    // upstream committed only, downstream committed and excess
    write_profile(0, 1, make_profile(33, 0, 7, 16, 0, 0, 0));
    write_profile(0, 2, make_profile(31, 0, 4, 16, 0, 0, 0));
    write_profile(1, 1, make_profile(16, 123, 6, 16, 16, 1, 0));
    write_profile(1, 2, make_profile(8, 1, 2, 16, 16, 0, 1));
    rate_bps[0][1]   = 33.0 / 128.0 / 16.0 * 8.0 / 64e-9;
    rate_bps[0][2]   = 31.0 / 16.0 / 16.0 * 8.0 / 64e-9;
    rate_bps[1][1]   = 16.0 / 64.0 / 16.0 * 8.0 / 64e-9;
    rate_bps[1][2]   = 8.0 / 4.0 / 16.0 * 8.0 / 64e-9;
    excess_bps[0][1] = 0.0;
    excess_bps[0][2] = 0.0;
    excess_bps[1][1] = 123.0 / 64.0 / 16.0 * 8.0 / 64e-9;
    excess_bps[1][2] = 1.0 / 4.0 / 16.0 * 8.0 / 64e-9;
    for (int d = 0; d < 2; d++) begin
      traffic_pool[d].delete();
      for (int i = 0; i < 8; i++) begin
        members[d].push_back(pick_subscriber(d, i));
        profile_of[d].push_back(1 + (i % 2));
        write_full(d, members[d][i], 1 + (i % 2));
        traffic_pool[d].push_back(members[d][i]);
        green_bytes[d][members[d][i]]  = 0;
        yellow_bytes[d][members[d][i]] = 0;
      end
      configure_traffic(d, 100, 0, 1, 4, d);
    end
    started = cycle;
    wait_cycles(64000);
    stopped = cycle;
    drain();

    // green bytes equal the scoreboard per decision; here they are also held to the nominal rate
    span_ns = real'(stopped - started) * period_ns;
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < 8; i++) begin
        burst         = profile_word[d][profile_of[d][i]][69:52];
        nominal_bytes = rate_bps[d][profile_of[d][i]] * span_ns * 1e-9 / 8.0;
        measured      = real'(green_bytes[d][members[d][i]] - burst) * 8.0 / (span_ns * 1e-9);
        slack         = 6.0 + nominal_bytes * 0.03;
        $display("rates %s subscriber %0d: green %0d bytes, %0.3f Mbit/s against %0.3f Mbit/s", direction_name(d),
                 members[d][i], green_bytes[d][members[d][i]], measured / 1e6,
                 rate_bps[d][profile_of[d][i]] / 1e6);
        if (real'(green_bytes[d][members[d][i]] - burst) > nominal_bytes + slack ||
            real'(green_bytes[d][members[d][i]] - burst) < nominal_bytes - slack)
          fail($sformatf("rates: %s subscriber %0d green bytes %0d far from the %0.1f-byte committed allowance",
                         direction_name(d), members[d][i], green_bytes[d][members[d][i]], nominal_bytes + burst));
        if (d == 1) begin
          total = green_bytes[d][members[d][i]] + yellow_bytes[d][members[d][i]];
          nominal_bytes = (rate_bps[d][profile_of[d][i]] + excess_bps[d][profile_of[d][i]]) * span_ns * 1e-9 / 8.0;
          if (real'(total - 2 * burst) > nominal_bytes + 2.0 * slack)
            fail($sformatf("rates: ds subscriber %0d passed %0d bytes, above both rates", members[d][i], total));
        end
      end
    end
    check_all_counters();
  endtask

  // ================================================================
  // Run: idle_wrap
  // ================================================================
  task automatic test_idle_wrap();
    int          slow_rate;
    int          unit_rate;
    int          wrap_pair;
    int          witness;
    int          big_credit;
    longint      start;
    longint      first_touch;
    longint      last_touch;
    longint      tick_first;
    longint      unfolded;
    longint      upstream_end;
    logic [63:0] word;
    cycle_limit = 330000;
    power_up();
    write_profile(0, 1, make_profile(33, 0, 7, 200, 0, 0, 0));
    write_profile(0, 2, make_profile(1, 0, 0, 400, 0, 0, 0));
    write_profile(0, 3, make_profile(5, 0, 0, 100, 0, 0, 0));
    write_profile(1, 1, make_profile(1, 0, 0, 400, 0, 0, 0));
    for (int p = 2; p <= 5; p++) write_profile(1, p, random_profile());
    slow_rate = pick_subscriber(0, 1);
    unit_rate = pick_subscriber(0, 2);
    wrap_pair = pick_subscriber(0, 5);
    witness   = pick_subscriber(1, 6);
    big_credit = pick_subscriber(0, 7);
    write_profile(0, 4, make_profile(1021, 1093, 0, 262143, 262143, 0, 0));
    write_meter(0, big_credit, 0, 0, 4);
    write_full(0, slow_rate, 1);
    write_full(0, unit_rate, 2);
    write_full(0, wrap_pair, 3);
    write_full(1, witness, 1);
    traffic_pool[1].delete();
    for (int i = 0; i < 16; i++) begin
      traffic_pool[1].push_back(pick_subscriber(1, i % NUM_BANKS));
      write_full(1, traffic_pool[1][i], 2 + (i % 4));
    end
    traffic_refund_pool[1] = traffic_pool[1];
    write_profile(0, 5, random_profile());
    traffic_pool[0].delete();
    for (int i = 0; i < 8; i++) begin
      traffic_pool[0].push_back(pick_subscriber(0, i % NUM_BANKS));
      write_full(0, traffic_pool[0][i], 5);
    end
    traffic_refund_pool[0] = traffic_pool[0];

    // empty the upstream meters at a known time
    start = next_slot(8);
    inject_descriptor(0, start, slow_rate, 200, 0);
    inject_descriptor(0, start + 4, unit_rate, 400, 0);
    inject_descriptor(0, start + 8, wrap_pair, 100, 0);

    // Downstream runs above line rate so that the sweep gets no operation.
    // Upstream does too for 3,100 ticks, so that the first operation on
    // big_credit afterwards sees an elapsed count of at least 3,072 units.
    configure_traffic(1, 100, 100, 40, 1500, 1);
    configure_traffic(0, 100, 100, 40, 1500, 1);
    wait_cycles(400);
    if (refund_queue[1].size() < 32) fail("idle_wrap: downstream refund queue did not fill");
    if (refund_queue[0].size() < 32) fail("idle_wrap: upstream refund queue did not fill");
    first_touch = next_slot(8);
    inject_descriptor(1, first_touch, witness, 400, 0);
    wait_until(first_touch + 1);
    starve_check[0]        = 1'b1;
    starve_check[1]        = 1'b1;
    meter_fold[1][witness] = 1'b1;
    tick_first = tick_at(first_touch + 6);
    upstream_end = first_touch + 64 * 3100;
    traffic_until[0] = upstream_end;
    if (tick_at(upstream_end) + 64 > 3700) fail("idle_wrap: upstream starved window ends too late for the big_credit read");

    // upstream pair across the 12-bit wrap of a one-tick unit: ticks 4094, 4097, 4098
    inject_descriptor(0, epoch + 64 * 4094 - 4, wrap_pair, 100, 0);
    inject_descriptor(0, epoch + 64 * 4097 - 4, wrap_pair, 1, 0);
    inject_descriptor(0, epoch + 64 * 4098 - 4, wrap_pair, 1, 0);

    // downstream witness again more than one wrap later, upstream after the long idle
    last_touch = epoch + 64 * (tick_first + 4096 + 100) - 4;
    inject_descriptor(1, last_touch, witness, 100, 0);
    inject_descriptor(0, last_touch, slow_rate, 1, 0);
    inject_descriptor(0, last_touch + 4, unit_rate, 1, 0);
    traffic_until[1] = last_touch + 4;

    // The sweep refreshes big_credit every 64 ticks while upstream idles, so
    // only the first operation after the starved window sees over 3,072 units
    // and uses every radix-4 digit of the elapsed count. Neither bucket reaches
    // its cap by the read.
    wait_until(upstream_end - 8);
    starve_check[0] = 1'b0;
    wait_until(epoch + 64 * 3700);
    read_meter(0, big_credit, word);
    $display("idle_wrap: big_credit holds %0d and %0d tokens, stamp %0d", word[21:0], word[43:22], word[55:44]);
    if (word[21:0] < 22'd3000000 || word[43:22] < 22'd3000000) fail("idle_wrap: large-elapsed meter read back too little credit");
    wait_until(last_touch + 1);
    starve_check[1] = 1'b0;
    $display("idle_wrap: %0d free downstream operations before the starved window, none during it", free_ops[1]);
    drain();

    unfolded = (tick_at(last_touch + 6) - tick_first);
    $display("idle_wrap: witness idle %0d ticks, credited %0d units, %0d without the fold", unfolded,
             unfolded & 4095, unfolded);
    if (green_bytes[1][witness] != 400)
      fail($sformatf("idle_wrap: starved witness passed %0d green bytes, expected 400 (over-credit)",
                     green_bytes[1][witness]));
    read_meter(0, slow_rate, word);
    read_meter(0, unit_rate, word);
    read_meter(0, wrap_pair, word);
    read_meter(1, witness, word);
    $display("idle_wrap: starved witness holds %0d units after the fold", word[21:0]);
    check_all_counters();
  endtask

  // ================================================================
  // Run: core_reset
  // ================================================================
  // ------------------------------------------------------------------
  // Side process
  // ------------------------------------------------------------------
  // A second thread for the reset runs. It stands in for fork/join, which
  // this Verilator build splits into functions that lose the join state.
  typedef enum int {SIDE_CORE_RESET, SIDE_COUNTER_READ, SIDE_METER_READ, SIDE_REG_RESET_PULSE} side_job_t;

  side_job_t   side_job;
  int          side_subscriber;
  real         side_delay_ns;
  real         side_width_ns;
  bit          side_busy = 1'b0;
  bit          side_cut;
  logic [31:0] side_value;
  event        side_start;

  task automatic start_side_job(side_job_t job, int subscriber);
    side_job        = job;
    side_subscriber = subscriber;
    side_busy       = 1'b1;
    -> side_start;
  endtask

  task automatic wait_side_job();
    while (side_busy) @(negedge clk);
  endtask

  initial begin : side_process
    forever begin
      @(side_start);
      case (side_job)
        SIDE_CORE_RESET: begin
          core_reset_pulse(150, 0.0);
        end
        SIDE_REG_RESET_PULSE: begin
          #(side_delay_ns * 1ns);
          reg_rst_n = 1'b0;
          staged_valid = 1'b0;
          #(side_width_ns * 1ns);
          reg_rst_n = 1'b1;
        end
        SIDE_COUNTER_READ: begin
          reg_access(1'b0, 12'h100, 32'h0, side_value, side_cut);
          $display("reg_reset: forwarded read %s", side_cut ? "cut by the reset" : "completed before the reset");
        end
        default: begin
          start_meter_read(0, side_subscriber, side_cut);
        end
      endcase
      side_busy = 1'b0;
    end
  end

  task automatic test_core_reset();
    int          witness[2];
    longint      start;
    int          reads;
    logic [31:0] value;
    logic [63:0] word;
    bit          aborted;
    cycle_limit = 120000;
    power_up();
    standard_setup(6, 24);
    for (int d = 0; d < 2; d++) begin
      write_profile(d, 7, make_profile(2, 0, 0, 300, 0, 0, 0));
      witness[d] = pick_subscriber(d, 2);
      write_full(d, witness[d], 7);
    end
    start = next_slot(8);
    for (int d = 0; d < 2; d++) inject_descriptor(d, start, witness[d], 300, 0);
    for (int d = 0; d < 2; d++) configure_traffic(d, 100, 70, 40, 1500, 1);
    wait_cycles(2400);

    // core reset alone in mid-traffic, a register access during it and one in its first cycle after
    start_side_job(SIDE_CORE_RESET, 0);
      begin
        wait_cycles(34);
        reg_read(ADDR_CORE_STATUS, value);
        if (value !== 32'h0) fail($sformatf("CORE_STATUS read 0x%08h during core reset, expected an abort", value));
        reg_read(ADDR_PORT_STATUS, value);
        if (value[2:0] !== 3'b011) fail($sformatf("PORT_STATUS 0x%08h after an access during core reset", value));
        while (rst_n !== 1'b1) @(negedge reg_clk);
        reg_access(1'b0, ADDR_CORE_STATUS, 32'h0, value, aborted, 1'b1);
        if (aborted) fail("first access after core reset cut");
        if (value !== 32'h0 && (value[15:8] !== 8'(NUM_BANKS) || value[0] !== 1'b1 || value[2] !== 1'b0))
          fail($sformatf("CORE_STATUS 0x%08h in the first cycle after core reset", value));
        check_port_status(value === 32'h0, 1'b0, "first access after core reset");
      end
    wait_side_job();
    stop_traffic();
    wait_running();
    check_all_counters();

    // resolve meters whose last operations may have been lost, and check restamped ones
    reads = 0;
    for (int d = 0; d < 2; d++) begin
      foreach (traffic_pool[d][i]) begin
        if (meters[d][traffic_pool[d][i]].size() > 1 || i < 2) begin
          read_meter(d, traffic_pool[d][i], word);
          reads++;
        end
      end
    end
    $display("core_reset: %0d meters read back after the restamp", reads);

    // the emptied witnesses may hold only the credit since their restamp
    start = next_slot(8);
    for (int d = 0; d < 2; d++) inject_descriptor(d, start, witness[d], 100, 0);
    wait_cycles(40);
    for (int d = 0; d < 2; d++) begin
      read_meter(d, witness[d], word);
      $display("core_reset: %s witness holds %0d units %0d ticks after the restamp", direction_name(d), word[21:0],
               tick_at(cycle) - restamp_tick(witness[d]));
      if (green_bytes[d][witness[d]] != 300) fail("core_reset: witness over-credited after the core reset");
    end

    for (int d = 0; d < 2; d++) begin
      traffic_desc_on[d]   = 1'b1;
      traffic_refund_on[d] = 1'b1;
    end
    wait_cycles(1200);
    drain();
    check_all_counters();
  endtask

  // ================================================================
  // Run: reg_reset
  // ================================================================
  task automatic reg_reset_pulse(int low_cycles);
    reg_rst_n = 1'b0;
    staged_valid = 1'b0;
    repeat (low_cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // A read raised at reg_clk edge E0 meets a reset falling fall_ns later and
  // is dropped after E1. Having seen reg_ack low at E1 and E2, the requester
  // raises a read of MTR_DATA1 after E2, inside the reset. That read is a new
  // access, so it waits for the flush and returns its own data, whatever the
  // port made of the dropped one.
  task automatic dropped_read_in_reset(logic [11:0] address, real fall_ns, logic [31:0] known);
    logic [31:0] value;
    logic [31:0] status;
    logic        ack_at_first;
    logic        ack_at_second;
    logic        reset_at_ack;
    int          guard;
    string       name;
    name = (address == ADDR_ID) ? "ID" : "PORT_STATUS";
    reg_write(ADDR_MTR_DATA1, known);
    staged_valid = 1'b0;
    wait_side_job();

    // E0: the read is raised, and the reset pin falls before E1
    @(posedge reg_clk);
    side_delay_ns = fall_ns;
    side_width_ns = 60.0;
    start_side_job(SIDE_REG_RESET_PULSE, 0);
    #(0.05ns);
    reg_req   = 1'b1;
    reg_we    = 1'b0;
    reg_addr  = address;
    reg_wdata = 32'h0;
    @(negedge reg_clk);
    ack_at_first = reg_ack;

    // E1: the read is dropped
    @(posedge reg_clk);
    #(0.05ns);
    reg_req = 1'b0;
    @(negedge reg_clk);
    ack_at_second = reg_ack;
    if (ack_at_first !== 1'b0 || ack_at_second !== 1'b0)
      fail($sformatf("reg_reset: reg_ack high at the first two edges after a read of %s, before it could be answered", name));

    // E2: the new read, held until reg_ack is sampled high
    @(posedge reg_clk);
    #(0.05ns);
    reg_addr = ADDR_MTR_DATA1;
    reg_req  = 1'b1;
    guard    = 0;
    do begin
      @(negedge reg_clk);
      guard++;
      if (guard > 200) fail("watchdog: read of MTR_DATA1 raised in a register-port reset never acknowledged");
    end while (reg_ack !== 1'b1);
    value        = reg_rdata;
    reset_at_ack = reg_rst_n !== 1'b1;
    @(posedge reg_clk);
    #(0.05ns);
    reg_req = 1'b0;
    guard   = 0;
    do begin
      @(negedge reg_clk);
      guard++;
      if (guard > 16) fail("watchdog: reg_ack stayed high after reg_req fell");
    end while (reg_ack === 1'b1);
    wait_side_job();
    reg_read(ADDR_PORT_STATUS, status);
    if (value !== known || reset_at_ack || status[2:1] !== 2'b00)
      fail($sformatf("reg_reset: reg_rst_n fell %0.1f ns after a read of %s was raised and that read was dropped; the read of MTR_DATA1 raised two edges later returned 0x%08h%s (then PORT_STATUS 0x%08h), expected 0x%08h after the flush",
                     fall_ns, name, value, reset_at_ack ? " with reg_rst_n low" : "", status, known));
  endtask

  task automatic test_reg_reset();
    int          quiet;
    int          target;
    logic [31:0] value;
    logic [31:0] status;
    logic [63:0] word;
    bit          aborted;
    bit          cut;
    longint      data_ack;
    int          guard;
    real         falls[6];
    cycle_limit = 120000;
    power_up();
    standard_setup(4, 16);
    write_profile(0, 5, make_profile(0, 0, 0, 3000, 3000, 0, 0));
    quiet  = pick_subscriber(0, 6);
    target = pick_subscriber(0, 7);
    write_full(0, quiet, 1);
    write_meter(0, target, 0, 0, 5);
    for (int d = 0; d < 2; d++) configure_traffic(d, 80, 50, 40, 1500, 1);
    wait_cycles(200);

    // reset while a forwarded read waits for its acknowledge
    start_side_job(SIDE_COUNTER_READ, 0);
      begin
        @(negedge reg_clk);
        @(negedge reg_clk);
        reg_reset_pulse(6);
        reg_access(1'b0, ADDR_ID, 32'h0, value, aborted, 1'b1);
        if (aborted || value !== ID_VALUE) begin
          reg_read(ADDR_PORT_STATUS, status);
          fail($sformatf("ID read 0x%08h (then PORT_STATUS 0x%08h) in the first cycle after a register-port reset", value,
                         status));
        end
      end
    wait_side_job();
    check_counter(0, 0);
    check_port_status(1'b0, 1'b0, "after register reset");

    // reset while reg_ack is high, then a forwarded access at once
    @(negedge reg_clk);
    reg_req  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = 12'h201;
    guard    = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      guard++;
      if (guard > REG_LIMIT) fail("watchdog: no acknowledge before the register reset");
    end
    reg_rst_n = 1'b0;
    @(negedge reg_clk);
    reg_req = 1'b0;
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_access(1'b0, 12'h100, 32'h0, value, aborted, 1'b1);
    if (aborted) fail("counter read after register reset cut");
    if (longint'(value) < (count_low[0][0] & 64'hFFFF_FFFF) || longint'(value) > (count_now[0][0] & 64'hFFFF_FFFF))
      fail($sformatf("us green counter read %0d after register reset, scoreboard %0d..%0d", value, count_low[0][0],
                     count_now[0][0]));

    // reset in the same cycle as a local request
    @(negedge reg_clk);
    reg_req  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = ADDR_ID;
    reg_rst_n = 1'b0;
    @(negedge reg_clk);
    reg_req = 1'b0;
    @(negedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_access(1'b0, ADDR_PORT_STATUS, 32'h0, value, aborted, 1'b1);
    if (aborted || value[2:1] !== 2'b00) fail($sformatf("PORT_STATUS 0x%08h after register reset", value));

    // a meter read pending in the core through the restamp pass, then a register
    // reset and a meter write at once: the old completion must not answer the write
    core_reset_pulse(20, 0.0);
    while (run_state != ST_WAIT) @(negedge clk);
    wait_cycles(300);
    start_side_job(SIDE_METER_READ, quiet);
      begin
        repeat (30) @(negedge reg_clk);
        if (run_state != ST_WAIT) fail("reg_reset: restamp pass ended before the register reset");
        reg_reset_pulse(3);
        reg_write(ADDR_MTR_DATA0, 32'd777, 1'b1);
        data_ack = reg_ack_cycle;
        reg_write(ADDR_MTR_DATA1, 32'd1234);
        reg_write(ADDR_MTR_DATA2, 32'd5);
      end
    wait_side_job();
    if (!side_cut) fail("reg_reset: meter read during the restamp pass completed before the register reset");
    $display("reg_reset: first write after the reset acknowledged %0d cycles after the restamp pass ended",
             data_ack - first_slot);
    staged_valid     = 1'b1;
    staged_committed = 777;
    staged_excess    = 1234;
    staged_profile   = 5;
    write_meter(0, target, 777, 1234, 5);
    start_meter_read(0, target, aborted);
    reg_read(ADDR_MTR_DATA0, value);
    word[21:0] = value[21:0];
    reg_read(ADDR_MTR_DATA1, value);
    word[43:22] = value[21:0];
    reg_read(ADDR_MTR_DATA2, value);
    word[63:44] = {value[7:0], value[27:16]};
    if (word[21:0] != 777 || word[43:22] != 1234 || word[63:56] != 5)
      fail($sformatf("reg_reset: meter written after the register reset reads back tc %0d te %0d profile %0d, written 777 1234 5",
                     word[21:0], word[43:22], word[63:56]));
    close_read(0, target, word);
    read_meter(0, quiet, word);
    check_port_status(1'b0, 1'b0, "after the meter write");

    // a local read dropped in a register-port reset does not answer the next read
    falls = '{0.5, 2.5, 4.5, 6.5, 8.5, 9.7};
    foreach (falls[i]) begin
      dropped_read_in_reset(ADDR_ID, falls[i], 32'h0002_A000 + 32'(i));
      dropped_read_in_reset(ADDR_PORT_STATUS, falls[i], 32'h0001_5000 + 32'(i));
    end
    $display("reg_reset: reads dropped in a register-port reset at %0d points of their first cycle were not answered", $size(falls));
    wait_cycles(800);
    drain();
    check_all_counters();
  endtask

  // ================================================================
  // Run: reset_offsets
  // ================================================================
  // rst_n falls in the middle of cycle f, at each slot phase of f, while the
  // schedule runs with the refund queues empty, and both directions offer a
  // refund and a descriptor in cycles f+1 to f+3. slot_start and both
  // rfd_ready must be low in every cycle of the core reset, the first
  // included. The reset takes effect as many clk edges after rst_n falls as
  // it ended after rst_n rose at the last release, which the first
  // slot_start shows.
  task automatic first_reset_cycle_outputs();
    int     subscriber[2];
    int     edges;
    longint fall;
    longint offset;
    string  taken;
    for (int d = 0; d < 2; d++) subscriber[d] = pick_subscriber(d, 3);
    for (int phase = 0; phase < 4; phase++) begin
      wait_running();
      edges = core_reset_edges;
      if (edges < 2 || edges > 4)
        fail($sformatf("reset_offsets: the core reset ended %0d clk edges after rst_n rose, outside two to four", edges));
      fall = next_slot(16) + phase;
      for (int d = 0; d < 2; d++) begin
        for (int i = 1; i <= 3; i++) begin
          inject_refund(d, fall + i, subscriber[d], 64, 1'b0);
          inject_descriptor(d, fall + i, subscriber[d], 64, 0);
        end
      end
      wait_until(fall);
      rst_n        = 1'b0;
      staged_valid = 1'b0;
      taken        = "";

      // cycles f+1 onward, released at f+10
      while (cycle < fall + 10 + edges) begin
        @(negedge clk);
        offset = cycle - fall;
        if (cycle == fall + 10) rst_n = 1'b1;
        for (int d = 0; d < 2; d++) begin
          if (offset <= 3 && rfd_ready_of(d) === 1'b1)
            taken = {taken, $sformatf(" %s refund in f+%0d", direction_name(d), offset)};
          if (offset <= 3 && slot_start === 1'b1)
            taken = {taken, $sformatf(" %s descriptor in f+%0d", direction_name(d), offset)};
        end
        if (offset >= edges && (slot_start !== 1'b0 || us_rfd_ready !== 1'b0 || ds_rfd_ready !== 1'b0))
          fail($sformatf("reset_offsets: slot_start %b us_rfd_ready %b ds_rfd_ready %b in cycle f+%0d, rst_n low since the middle of cycle f (slot phase %0d) and the core reset in effect from f+%0d;%s taken before",
                         slot_start, us_rfd_ready, ds_rfd_ready, offset, phase, edges, taken));
      end
      $display("reset_offsets: rst_n fell in slot phase %0d, core reset from f+%0d, taken before it:%s", phase, edges,
               (taken == "") ? " nothing" : taken);
    end
    wait_running();
  endtask

  // rst_n falls in the middle of cycle f, at each slot phase of f, with a
  // descriptor taken in the slot that holds f and in the three slots before
  // it, in both directions, so decisions are due in every fourth cycle of
  // the reset window. Those due before the core reset takes effect are
  // listed, not required. Both dec_valid must be low in every cycle of the
  // core reset, the first included, and in the first cycles of the restamp
  // pass. Exactly one phase puts a decision due in the first reset cycle,
  // and the bench checks that it did.
  task automatic first_reset_cycle_decisions();
    int     subscriber[2];
    int     edges;
    int     first_cycle_due[2];
    longint fall;
    longint slot;
    longint offset;
    string  sent;
    string  due;
    for (int d = 0; d < 2; d++) begin
      subscriber[d]      = pick_subscriber(d, 4);
      first_cycle_due[d] = 0;
    end
    for (int phase = 0; phase < 4; phase++) begin
      wait_running();
      for (int d = 0; d < 2; d++) write_full(d, subscriber[d], 1);
      edges = core_reset_edges;
      fall  = next_slot(24) + phase;
      due   = "";
      for (slot = fall - phase - 12; slot <= fall; slot += 4) begin
        for (int d = 0; d < 2; d++) begin
          inject_descriptor(d, slot, subscriber[d], 64, 0);
          if (slot + LATENCY == fall + edges) first_cycle_due[d]++;
        end
        if (slot + LATENCY >= fall + edges) due = {due, $sformatf(" f+%0d", slot + LATENCY - fall)};
      end
      wait_until(fall);
      rst_n        = 1'b0;
      staged_valid = 1'b0;
      sent         = "";

      // cycles f+1 onward, released at f+10
      while (cycle < fall + 10 + edges + LATENCY) begin
        @(negedge clk);
        offset = cycle - fall;
        if (cycle == fall + 10) rst_n = 1'b1;
        for (int d = 0; d < 2; d++) begin
          if (offset < edges && dec_valid_of(d) === 1'b1)
            sent = {sent, $sformatf(" %s in f+%0d", direction_name(d), offset)};
        end
        if (offset >= edges && (us_dec_valid !== 1'b0 || ds_dec_valid !== 1'b0))
          fail($sformatf("reset_offsets: us_dec_valid %b ds_dec_valid %b in cycle f+%0d, rst_n low since the middle of cycle f (slot phase %0d) and the core reset in effect from f+%0d; decisions due in%s, sent before it:%s",
                         us_dec_valid, ds_dec_valid, offset, phase, edges, due, (sent == "") ? " none" : sent));
      end
      $display("reset_offsets: rst_n fell in slot phase %0d, core reset from f+%0d, decisions due in%s withheld, sent before it:%s",
               phase, edges, due, (sent == "") ? " none" : sent);
    end
    for (int d = 0; d < 2; d++) begin
      if (first_cycle_due[d] != 1)
        fail($sformatf("reset_offsets: bench put a %s decision due in the first reset cycle at %0d phases, expected one",
                       direction_name(d), first_cycle_due[d]));
    end
    wait_running();
  endtask

  task automatic test_reset_offsets();
    int     pools[2][2][$];
    int     current;
    int     early;
    real    offsets[5];
    longint reset_start;
    longint base;
    cycle_limit = 120000;
    offsets = '{0.15, 0.35, 0.49, 0.62, 0.85};
    power_up();
    first_reset_cycle_outputs();
    for (int d = 0; d < 2; d++) for (int p = 1; p <= 3; p++) write_profile(d, p, random_profile());
    first_reset_cycle_decisions();
    for (int d = 0; d < 2; d++) begin
      for (int k = 0; k < 2; k++) begin
        for (int i = 0; i < 8; i++) begin
          pools[d][k].push_back(pick_subscriber(d, i));
          write_full(d, pools[d][k][i], 1 + (i % 3));
        end
      end
    end
    current = 0;
    for (int round = 0; round < 5; round++) begin
      for (int d = 0; d < 2; d++) begin
        configure_traffic(d, 100, 15, 40, 1500, 1);
        traffic_pool[d]        = pools[d][current];
        traffic_refund_pool[d] = pools[d][current];
      end
      if (round > 0) begin
        for (int d = 0; d < 2; d++) foreach (pools[d][1 - current][i]) write_full(d, pools[d][1 - current][i], 1 + (i % 3));
      end
      wait_cycles(480);

      // descriptors while rst_n is low are not counted
      reset_start = cycle + 1;
      for (int d = 0; d < 2; d++) for (int i = 0; i < 5; i++) inject_descriptor(d, reset_start + 8 + i, pools[d][0][i], 64, 0);
      core_reset_pulse(20 + 3 * round, offsets[round]);
      while (run_state != ST_WAIT) @(negedge clk);
      current = 1 - current;
      for (int d = 0; d < 2; d++) begin
        traffic_pool[d]        = pools[d][current];
        traffic_refund_pool[d] = pools[d][current];
      end

      // early descriptors during the restamp pass count as misaligned
      early = 3 + round;
      base  = release_cycle + 60;
      for (int d = 0; d < 2; d++) begin
        for (int i = 0; i < early; i++) inject_descriptor(d, base + 7 * i + d, pools[d][current][i], 100, 0);
        inject_descriptor(d, release_cycle + RESTAMP_CYCLES - 6, pools[d][current][0], 100, 0);
      end
      wait_running();
      $display("reset_offsets: rst_n released %0.2f ns after a falling clock edge, first slot_start %0d cycles later",
               offsets[round], first_slot - release_cycle);
      wait_cycles(400);
      for (int d = 0; d < 2; d++) begin
        check_counter(d, 8);
        if (count_now[d][8] != early + 1) fail("reset_offsets: bench miscounted early descriptors");
      end
    end
    drain();
    check_all_counters();
  endtask

  // ================================================================
  // Runs: bist and bist_fault
  // ================================================================
  task automatic run_bist(bit faulty);
    logic [31:0] value;
    longint      started;
    longint      finished;
    int          guard;
    logic [31:0] expected_fail;
    cycle_limit = 60000;
    power_up();

    // enter BIST under reset
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(8);
    bist_mode = 1'b1;
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(40);
    if (run_state != ST_BIST) fail("bench: BIST mode not entered");
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) fail("bist_done or bist_fail high before the first run");
    reg_read(ADDR_CORE_STATUS, value);
    if (value[2:0] !== 3'b010 || value[15:8] !== 8'(NUM_BANKS))
      fail($sformatf("CORE_STATUS 0x%08h in BIST mode", value));

    // traffic is refused in BIST mode
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < 6; i++) inject_descriptor(d, cycle + 20 + 3 * i, 100 + i, 64, 0);
      inject_refund(d, cycle + 21, 7, 64, 1'b0);
    end
    reg_write(ADDR_MTR_CMD, 32'd5);
    check_port_status(1'b0, 1'b1, "meter command in BIST mode");

    plcr_sram_fault_pkg::read_fault = faulty ? 3'b010 : 3'b000;
    @(negedge clk);
    bist_start = 1'b1;
    started    = cycle;
    wait_cycles(1000);
    reg_read(ADDR_BIST_STATUS, value);
    if (value[2] !== 1'b1 || value[0] !== 1'b0 || (!faulty && value[1] !== 1'b0))
      fail($sformatf("BIST_STATUS 0x%08h while the run is in progress", value));
    guard = 0;
    while (bist_done !== 1'b1) begin
      @(negedge clk);
      if (!faulty && bist_fail === 1'b1) fail("bist_fail rose during a fault-free run");
      guard++;
      if (guard > 20000) fail("watchdog: bist_done never rose");
    end
    finished   = cycle;
    bist_start = 1'b0;
    wait_cycles(8);
    if (faulty) begin
      expected_fail = (32'd1 << NUM_BANKS) | (32'd1 << (2 * NUM_BANKS + 2));
      if (bist_fail !== 1'b1)
        fail("bist_fault: injected SRAM fault not seen, bist_fail stayed low ");
      reg_read(ADDR_BIST_STATUS, value);
      if (value[1:0] !== 2'b11) fail($sformatf("BIST_STATUS 0x%08h after a faulty run", value));
      expect_register(ADDR_BIST_FAIL, expected_fail, "BIST_FAIL with faulty profile macros");

      // a second run with one faulty downstream bank alone
      plcr_sram_fault_pkg::read_fault    = 3'b001;
      plcr_sram_fault_pkg::instance_part = "u_ds.g_bank[1]";
      bist_start = 1'b0;
      wait_cycles(8);
      bist_start = 1'b1;
      wait_cycles(16);
      guard = 0;
      while (bist_done !== 1'b1) begin
        @(negedge clk);
        guard++;
        if (guard > 20000) fail("watchdog: bist_done never rose in the single-bank run");
      end
      bist_start = 1'b0;
      wait_cycles(8);
      if (bist_fail !== 1'b1) fail("bist_fault: single faulty bank not seen on bist_fail");
      reg_read(ADDR_BIST_STATUS, value);
      if (value[1:0] !== 2'b11) fail($sformatf("BIST_STATUS 0x%08h after the single-bank run", value));
      expect_register(ADDR_BIST_FAIL, 32'd1 << (NUM_BANKS + 3), "BIST_FAIL with downstream bank 1 faulty");
      plcr_sram_fault_pkg::instance_part = "";
    end else begin
      $display("FIGURE bist_cycles %0d", finished - started);
      if (bist_fail !== 1'b0) fail("bist_fail high after a fault-free run");
      expect_register(ADDR_BIST_STATUS, 32'h1, "BIST_STATUS after the run");
      expect_register(ADDR_BIST_FAIL, 32'h0, "BIST_FAIL after the run");
    end
    plcr_sram_fault_pkg::read_fault = 3'b000;

    // leave BIST through a core reset
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(8);
    bist_mode = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    wait_running();
    reg_read(ADDR_CORE_STATUS, value);
    if (value[2:0] !== 3'b100) fail($sformatf("CORE_STATUS 0x%08h after leaving BIST", value));
    check_all_counters();

    // a passing run leaves the checkerboard background in every word
    if (!faulty) begin
      for (int d = 0; d < 2; d++) begin
        for (int index = 0; index < 4; index++) begin
          for (int bit_index = 0; bit_index < 90; bit_index++)
            profile_word[d][index][bit_index] = 1'(bit_index) ^ 1'(index);
          profile_word[d][index][127:90] = '0;
          check_profile(d, index);
        end
      end
    end
  endtask

  // ================================================================
  // Run: errors
  // ================================================================
  task automatic test_errors();
    logic [31:0] value;
    logic [63:0] word;
    longint      base;
    int          s;
    int          early;
    cycle_limit = 100000;
    power_up();
    standard_setup(4, 16);

    // register map corners
    expect_register(ADDR_ID, ID_VALUE, "ID");
    reg_read(ADDR_CORE_STATUS, value);
    if ((value & 32'h0000_FF07) !== ((32'(NUM_BANKS) << 8) | 32'h4)) fail($sformatf("CORE_STATUS 0x%08h", value));
    expect_register(12'h3FF, 32'h0, "unused address");
    reg_write(12'h3FF, 32'hDEAD_BEEF);
    expect_register(12'h3FF, 32'h0, "unused address after a write");
    check_port_status(1'b0, 1'b0, "write to an unused address");
    expect_register(12'h00C, 32'h0, "unused core address");
    expect_register(12'h10A, 32'h0, "address past the us counters");
    check_profile(0, 1);
    check_profile(1, 3);
    reg_write(ADDR_MTR_CMD, (32'd1 << 13) | 32'(SUBSCRIBERS + 5));
    check_port_status(1'b0, 1'b1, "meter write of an out-of-range subscriber");
    expect_register(ADDR_MTR_CMD, (32'd1 << 13) | 32'(SUBSCRIBERS + 5), "MTR_CMD read-back");
    check_port_status(1'b0, 1'b0, "access after a rejected one");
    reg_write(ADDR_MTR_CMD, (32'd1 << 12) | 32'd4095);
    check_port_status(1'b0, 1'b1, "meter read of subscriber 4095");
    staged_valid = 1'b0;

    // the timestamp field of MTR_DATA2 is not written
    s = traffic_pool[0][3];
    reg_write(ADDR_MTR_DATA2, (32'hABC << 16) | 32'd2);
    staged_valid     = 1'b1;
    staged_committed = -1;
    staged_excess    = -1;
    staged_profile   = 2;
    write_meter(0, s, 1000, 500, 2);
    read_meter(0, s, word);
    write_full(0, s, 2);

    // misaligned, out-of-range and colour code 3 traffic
    for (int d = 0; d < 2; d++) begin
      configure_traffic(d, 70, 0, 40, 1500, 2);
    end
    base = next_slot(16);
    for (int i = 0; i < 40; i++) begin
      for (int d = 0; d < 2; d++) begin
        inject_descriptor(d, base + 24 * i + 1 + (i % 3), traffic_pool[d][i % 16], 64, 0);
        inject_descriptor(d, base + 24 * i + 8, SUBSCRIBERS + traffic_pool[d][(i + 3) % 16], 100 + i, i % 4);
        inject_refund(d, base + 24 * i + 5, traffic_pool[d][i % 16], 40 + i, i % 2);
        inject_refund(d, base + 24 * i + 13 + (i % 4), SUBSCRIBERS + traffic_pool[d][(i + 5) % 16], 80, i % 2);
      end
      inject_descriptor(0, base + 24 * i + 16, 4095, 9, 1);
      inject_descriptor(1, base + 24 * i + 16, SUBSCRIBERS, 9, 2);
    end
    wait_until(base + 24 * 40 + 40);
    drain();
    for (int d = 0; d < 2; d++) for (int i = 0; i < 4; i++) read_meter(d, traffic_pool[d][(i + 3) % 16], word);
    check_all_counters();
    for (int d = 0; d < 2; d++) begin
      if (count_now[d][6] == 0 || count_now[d][7] == 0 || count_now[d][8] == 0 || count_now[d][9] == 0)
        fail("errors: bench issued no error of some kind");
    end

    // descriptors before the first slot_start after a core reset are misaligned
    core_reset_pulse(16, 0.0);
    while (run_state != ST_WAIT) @(negedge clk);
    early = 7;
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < early; i++) inject_descriptor(d, release_cycle + 40 + 5 * i, traffic_pool[d][i], 64, 0);
    end
    wait_running();
    wait_cycles(40);
    check_all_counters();
    for (int d = 0; d < 2; d++) if (count_now[d][8] != early) fail("errors: bench miscounted early descriptors");
  endtask

  // ================================================================
  // Run: cases
  // ================================================================
  // Every file is replayed after a core reset; a file that cannot be
  // opened fails the run.
  function automatic void list_cases(ref string files[$]);
    files.delete();
    files.push_back("tests/cases/admission_order.case");
    files.push_back("tests/cases/color_aware.case");
    files.push_back("tests/cases/color_code_3.case");
    files.push_back("tests/cases/coupling.case");
    files.push_back("tests/cases/length_extremes.case");
    files.push_back("tests/cases/out_of_range.case");
    files.push_back("tests/cases/out_of_range_color_3.case");
    files.push_back("tests/cases/rate_15mbps_overload.case");
    files.push_back("tests/cases/rate_2mbps_overload.case");
    files.push_back("tests/cases/refund_cap.case");
    files.push_back("tests/cases/storm_same_subscriber.case");
    files.push_back("tests/cases/excess_product_overflow.case");
  endfunction

  function automatic longint parse_number(string text);
    if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X"))
      return longint'(text.substr(2, text.len() - 1).atohex());
    return longint'(text.atoi());
  endfunction

  function automatic int parse_dir(string text, string path);
    if (text == "us" || text == "0") return 0;
    if (text == "ds" || text == "1") return 1;
    fail($sformatf("%s: unknown direction '%s'", path, text));
    return 0;
  endfunction

  typedef struct {
    int     kind;
    int     direction;
    longint field[8];
  } case_line_t;

  task automatic run_case(string path);
    int          file;
    int          items;
    string       line;
    string       word[10];
    case_line_t  entry;
    case_line_t  lines[$];
    longint      start;
    longint      last;
    longint      align;
    int          exponent;
    int          expect_handle[2][$];
    int          expect_color[2][$];
    logic [31:0] value;
    int          line_number;

    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("cases: cannot open %s", path));
    line_number = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      line_number++;
      for (int i = 0; i < 10; i++) word[i] = "";
      // the return value of $sscanf is not used, since a short line reads as end of input
      void'($sscanf(line, "%s %s %s %s %s %s %s %s %s %s", word[0], word[1], word[2], word[3], word[4], word[5],
                    word[6], word[7], word[8], word[9]));
      items = 0;
      for (int i = 0; i < 10; i++) if (word[i].len() > 0) items = i + 1;
      if (items == 0 || word[0].substr(0, 0) == "#") continue;
      entry.kind = -1;
      for (int i = 0; i < 8; i++) entry.field[i] = 0;
      case (word[0])
        "profile": begin
          if (items != 10) fail($sformatf("%s:%0d: profile needs 9 fields", path, line_number));
          entry.kind = 0;
          entry.direction  = parse_dir(word[1], path);
          for (int i = 0; i < 8; i++) entry.field[i] = parse_number(word[2 + i]);
        end
        "meter": begin
          if (items != 6) fail($sformatf("%s:%0d: meter needs 5 fields", path, line_number));
          entry.kind = 1;
          entry.direction  = parse_dir(word[1], path);
          for (int i = 0; i < 4; i++) entry.field[i] = parse_number(word[2 + i]);
        end
        "desc": begin
          if (items != 7) fail($sformatf("%s:%0d: desc needs 6 fields", path, line_number));
          entry.kind     = 2;
          entry.direction      = parse_dir(word[2], path);
          entry.field[0] = parse_number(word[1]);
          for (int i = 0; i < 4; i++) entry.field[1 + i] = parse_number(word[3 + i]);
        end
        "refund": begin
          if (items != 6) fail($sformatf("%s:%0d: refund needs 5 fields", path, line_number));
          entry.kind     = 3;
          entry.direction      = parse_dir(word[2], path);
          entry.field[0] = parse_number(word[1]);
          for (int i = 0; i < 3; i++) entry.field[1 + i] = parse_number(word[3 + i]);
        end
        "expect": begin
          if (items != 4) fail($sformatf("%s:%0d: expect needs 3 fields", path, line_number));
          entry.kind = 4;
          entry.direction  = parse_dir(word[1], path);
          expect_handle[entry.direction].push_back(int'(parse_number(word[2])));
          expect_color[entry.direction].push_back(int'(parse_number(word[3])));
        end
        "counter": begin
          if (items != 4) fail($sformatf("%s:%0d: counter needs 3 fields", path, line_number));
          entry.kind = 5;
          entry.direction  = parse_dir(word[1], path);
          for (int i = 0; i < 2; i++) entry.field[i] = parse_number(word[2 + i]);
        end
        default: fail($sformatf("%s:%0d: unknown keyword '%s'", path, line_number, word[0]));
      endcase
      lines.push_back(entry);
    end
    $fclose(file);
    if (expect_handle[0].size() + expect_handle[1].size() == 0) fail($sformatf("%s: no expected decisions", path));

    // setup after a core reset and the restamp pass
    core_reset_pulse(16, 0.0);
    wait_running();
    foreach (lines[i]) begin
      if (lines[i].kind == 0)
        write_profile(lines[i].direction, int'(lines[i].field[0]),
                      make_profile(lines[i].field[1], lines[i].field[2], int'(lines[i].field[3]), lines[i].field[4],
                                   lines[i].field[5], lines[i].field[6][0], lines[i].field[7][0]));
    end
    foreach (lines[i]) begin
      if (lines[i].kind == 1)
        write_meter(lines[i].direction, int'(lines[i].field[0]), lines[i].field[1], lines[i].field[2],
                    int'(lines[i].field[3]));
    end

    // Case cycle 0 is a phase-0 cycle on a tick boundary. Expectations count
    // timestamp units from it, so it also falls on a unit boundary of every
    // profile in the case (tick a multiple of 2^K).
    exponent = 0;
    foreach (lines[i]) if (lines[i].kind == 0 && int'(lines[i].field[3]) > exponent) exponent = int'(lines[i].field[3]);
    if (exponent > 8) fail($sformatf("%s: rate exponent %0d needs too long a wait for a unit boundary", path, exponent));
    align = longint'(TICK_CYCLES) << exponent;
    start = epoch + ((cycle + 16 - epoch + align - 1) / align) * align;
    last  = start;
    foreach (lines[i]) begin
      if (lines[i].kind == 2) begin
        inject_descriptor(lines[i].direction, start + 4 * lines[i].field[0], int'(lines[i].field[1]),
                          int'(lines[i].field[2]), int'(lines[i].field[3]), int'(lines[i].field[4]));
        if (start + 4 * lines[i].field[0] > last) last = start + 4 * lines[i].field[0];
      end
      if (lines[i].kind == 3) begin
        inject_refund(lines[i].direction, start + lines[i].field[0], int'(lines[i].field[1]), int'(lines[i].field[2]),
                      lines[i].field[3][0]);
        if (start + lines[i].field[0] > last) last = start + lines[i].field[0];
      end
    end
    for (int d = 0; d < 2; d++) begin
      case_handles[d].delete();
      case_colors[d].delete();
    end
    case_record = 1'b1;
    wait_until(last + 40);
    drain();
    case_record = 1'b0;

    // decisions in order, then counters
    for (int d = 0; d < 2; d++) begin
      if (case_handles[d].size() != expect_handle[d].size())
        fail($sformatf("%s: %0d %s decisions, the case expects %0d", path, case_handles[d].size(), direction_name(d),
                       expect_handle[d].size()));
      foreach (expect_handle[d][i]) begin
        if (case_handles[d][i] != expect_handle[d][i] || case_colors[d][i] != expect_color[d][i])
          fail($sformatf("%s: %s decision %0d is handle %0d %s, the case expects handle %0d %s", path, direction_name(d),
                         i, case_handles[d][i], color_name(case_colors[d][i]), expect_handle[d][i],
                         color_name(expect_color[d][i])));
      end
    end
    foreach (lines[i]) begin
      if (lines[i].kind == 5) begin
        reg_read(((lines[i].direction == 0) ? 12'h100 : 12'h200) + 12'(lines[i].field[0]), value);
        if (longint'(value) != (lines[i].field[1] & 64'hFFFF_FFFF))
          fail($sformatf("%s: %s counter %0d (%s) is %0d, the case expects %0d", path, direction_name(lines[i].direction),
                         lines[i].field[0], counter_name(int'(lines[i].field[0])), value, lines[i].field[1]));
      end
    end
    check_all_counters();
    $display("cases: %s passed (%0d us and %0d ds decisions)", path, case_handles[0].size(), case_handles[1].size());
  endtask

  task automatic test_cases();
    string files[$];
    list_cases(files);
    if (files.size() == 0) fail("cases: no case files listed");
    cycle_limit = 40000 * (files.size() + 1);
    power_up();
    foreach (files[i]) run_case(files[i]);
  endtask

  // ================================================================
  // Run: model_cases
  // ================================================================
  // Replays the counterexample cases of the protocol models. Timed cases
  // (register port, reset and link pins, in ns) run in an event loop on the
  // core clock; pipeline cases (profile, meter, slot-numbered descriptors)
  // run through the scoreboard. Where a statement cannot be replayed at the
  // pins, or a case disagrees with the interface specification, the rule
  // used is given where it is applied.
  localparam int CASE_STALL = 90000;

  longint case_symbol[string];
  int     case_version;
  longint case_origin;
  string  case_label;
  longint case_rst_falls[$];
  longint case_rst_rises[$];
  longint case_reg_rises[$];

  function automatic void list_model_cases(ref string files[$]);
    files.delete();
    files.push_back("tests/cases/reg_reset_during_restamp.case");
    files.push_back("tests/cases/port_status_in_core_reset.case");
    files.push_back("tests/cases/short_core_reset_forward.case");
    files.push_back("tests/cases/short_core_reset_after_ack.case");
    files.push_back("tests/cases/short_core_reset_meter_write.case");
    files.push_back("tests/cases/short_core_reset_profile_write.case");
    files.push_back("tests/cases/short_core_reset_meter_read.case");
    files.push_back("tests/cases/reg_req_held_through_reset.case");
    files.push_back("tests/cases/reg_reset_request_taken.case");
    files.push_back("tests/cases/outputs_in_first_reset_cycle.case");
    files.push_back("tests/cases/bist_mode_with_reset.case");
    files.push_back("tests/cases/restamp_forward_distance_8.case");
    files.push_back("tests/cases/meter_write_profile_forward.case");
    files.push_back("tests/cases/meter_write_stamp_forward.case");
    files.push_back("tests/cases/short_core_reset_in_flush.case");
    files.push_back("tests/cases/reg_reset_stale_completion.case");
    files.push_back("tests/cases/core_reset_during_flush.case");
    files.push_back("tests/cases/profile_write_in_traffic.case");
  endfunction

  // ------------------------------------------------------------------
  // File reading and expressions
  // ------------------------------------------------------------------
  function automatic void split_words(string text, ref string words[$]);
    string current;
    byte   c;
    words.delete();
    current = "";
    for (int i = 0; i < text.len(); i++) begin
      c = text.getc(i);
      if (c == "#") break;
      if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
        if (current.len() > 0) words.push_back(current);
        current = "";
      end else begin
        current = {current, $sformatf("%c", c)};
      end
    end
    if (current.len() > 0) words.push_back(current);
  endfunction

  task automatic read_case_file(string path, ref plcr_case_line lines[$]);
    int            file;
    int            number;
    string         text;
    plcr_case_line entry;
    lines.delete();
    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("model_cases: cannot open %s", path));
    number = 0;
    while (!$feof(file)) begin
      text = "";
      if ($fgets(text, file) == 0) break;
      number++;
      entry        = new;
      entry.number = number;
      split_words(text, entry.words);
      if (entry.words.size() > 0) lines.push_back(entry);
    end
    $fclose(file);
    if (lines.size() == 0) fail($sformatf("model_cases: %s holds no statement", path));
  endtask

  // A factor is a number, a name, or a number before a name (4K). An unknown
  // name takes the value given, and the result is then marked unresolved.
  function automatic bit case_factor(string text, output longint value, input longint unknown);
    int     digits;
    longint number;
    string  name;
    value = 0;
    if (text.len() == 0) return 0;
    if (text.len() > 2 && text.getc(0) == "0" && (text.getc(1) == "x" || text.getc(1) == "X")) begin
      value = longint'(text.substr(2, text.len() - 1).atohex()) & 64'hFFFF_FFFF;
      return 1;
    end
    digits = 0;
    while (digits < text.len() && text.getc(digits) >= "0" && text.getc(digits) <= "9") digits++;
    number = (digits > 0) ? longint'(text.substr(0, digits - 1).atoi()) : 1;
    if (digits == text.len()) begin
      value = number;
      return 1;
    end
    name = text.substr(digits, text.len() - 1);
    if (case_symbol.exists(name)) begin
      value = number * case_symbol[name];
      return 1;
    end
    value = number * unknown;
    return 0;
  endfunction

  function automatic bit case_eval(string text, output longint value, input longint unknown = 0);
    longint total;
    longint product;
    longint factor;
    int     start;
    longint sign;
    bit     known;
    byte    c;
    total   = 0;
    product = 1;
    sign    = 1;
    start   = 0;
    known   = 1'b1;
    for (int i = 0; i <= text.len(); i++) begin
      c = (i < text.len()) ? text.getc(i) : "+";
      if (c == "*" || c == "+" || (c == "-" && i > 0)) begin
        if (!case_factor((i > start) ? text.substr(start, i - 1) : "", factor, unknown)) known = 1'b0;
        product = product * factor;
        start   = i + 1;
        if (c != "*") begin
          total   = total + sign * product;
          product = 1;
          sign    = (c == "-") ? -1 : 1;
        end
      end
    end
    value = total;
    return known;
  endfunction

  function automatic void case_bind(string name, longint value);
    case_symbol[name] = value;
    case_version++;
  endfunction

  // the time of a statement, or the window of an output expectation, once its names are known
  function automatic void case_resolve(plcr_case_line line, int first, int last);
    longint value;
    if (line.version == case_version) return;
    line.version = case_version;
    if (!line.known && case_eval(line.words[first], value)) begin
      line.known = 1'b1;
      line.when  = value + line.shift;
    end
    if (last > 0 && !line.known_to && case_eval(line.words[last], value)) begin
      line.known_to = 1'b1;
      line.finish_at = value;
    end
  endfunction

  function automatic longint case_number(plcr_case_line line, int index);
    longint value;
    if (index >= line.words.size() || !case_eval(line.words[index], value))
      fail($sformatf("%s line %0d: cannot evaluate word %0d", case_label, line.number, index + 1));
    return value;
  endfunction

  function automatic string case_text(plcr_case_line line);
    string text;
    text = "";
    foreach (line.words[i]) text = (i == 0) ? line.words[i] : {text, " ", line.words[i]};
    return text;
  endfunction

  // ------------------------------------------------------------------
  // Pins of the timed cases
  // ------------------------------------------------------------------
  function automatic void case_pin(plcr_case_line line, longint t);
    bit value;
    value = line.words[4] == "1";
    if (line.words[4] != "0" && line.words[4] != "1")
      fail($sformatf("%s line %0d: pin value must be 0 or 1", case_label, line.number));
    case (line.words[3])
      "rst_n": begin
        if (rst_n === 1'b1 && !value) case_rst_falls.push_back(t);
        if (rst_n !== 1'b1 && value) case_rst_rises.push_back(t);
        if (!value) staged_valid = 1'b0;
        rst_n = value;
      end
      "reg_rst_n": begin
        if (reg_rst_n !== 1'b1 && value) case_reg_rises.push_back(t);
        reg_rst_n = value;
      end
      "bist_mode": bist_mode = value;
      default: fail($sformatf("%s line %0d: the bench does not drive pin %s", case_label, line.number, line.words[3]));
    endcase
  endfunction

  function automatic logic case_output(plcr_case_line line);
    case (line.words[1])
      "slot_start":   return slot_start;
      "us_rfd_ready": return us_rfd_ready;
      "ds_rfd_ready": return ds_rfd_ready;
      "us_dec_valid": return us_dec_valid;
      "ds_dec_valid": return ds_dec_valid;
      "reg_ack":      return reg_ack;
      "bist_done":    return bist_done;
      "bist_fail":    return bist_fail;
      default: fail($sformatf("%s line %0d: unknown output %s", case_label, line.number, line.words[1]));
    endcase
    return 1'b0;
  endfunction

  // A window that holds a reset output at 0 and opens after rst_n falls is
  // checked from the first cycle of the core reset, that cycle included. The
  // reset takes effect as many clk edges after the pin falls as it ended
  // after the pin rose at the last release, and the cycles before it are not
  // reset cycles. bist_mode_with_reset.case opens its windows two cycles
  // after the pin.
  function automatic bit case_before_reset(plcr_case_line line, longint t);
    if (line.words[2] != "0") return 0;
    if (line.words[1] != "slot_start" && line.words[1] != "us_rfd_ready" && line.words[1] != "ds_rfd_ready" &&
        line.words[1] != "us_dec_valid" && line.words[1] != "ds_dec_valid") return 0;
    if (core_reset_edges < 0) fail($sformatf("%s: core reset latency not known before the window at line %0d", case_label, line.number));
    foreach (case_rst_falls[i]) begin
      if (case_rst_falls[i] <= line.when && t < case_rst_falls[i] + core_reset_edges) return 1;
    end
    return 0;
  endfunction

  function automatic void case_stream(plcr_case_line line);
    int d;
    if (line.words.size() != 9 || line.words[7] != "every")
      fail($sformatf("%s line %0d: stream needs DIR SUB LENGTH FIELD every slot|cycle", case_label, line.number));
    d = parse_dir(line.words[3], case_label);
    if (line.words[2] == "desc") begin
      if (line.words[8] != "slot" || case_number(line, 6) != 0)
        fail($sformatf("%s line %0d: the bench streams green descriptors once per slot", case_label, line.number));
      traffic_pool[d]         = '{int'(case_number(line, 4))};
      traffic_hot[d].delete();
      traffic_len_min[d]      = int'(case_number(line, 5));
      traffic_len_max[d]      = traffic_len_min[d];
      traffic_color_mode[d]   = 0;
      traffic_gap_period[d]   = 0;
      traffic_until[d]        = 64'h7FFF_FFFF_FFFF;
      traffic_desc_percent[d] = 100;
      traffic_desc_on[d]      = 1'b1;
    end else begin
      if (line.words[8] != "cycle")
        fail($sformatf("%s line %0d: the bench offers refunds in every cycle", case_label, line.number));
      traffic_refund_pool[d]        = '{int'(case_number(line, 4))};
      traffic_refund_hot_percent[d] = 0;
      traffic_refund_len_min[d]     = int'(case_number(line, 5));
      traffic_refund_len_max[d]     = traffic_refund_len_min[d];
      traffic_refund_bucket[d]      = int'(case_number(line, 6));
      traffic_until[d]              = 64'h7FFF_FFFF_FFFF;
      traffic_refund_percent[d]     = 100;
      traffic_refund_on[d]          = 1'b1;
    end
  endfunction

  function automatic plcr_case_access case_find(ref plcr_case_access accesses[$], input string name);
    foreach (accesses[i]) if (accesses[i].name == name) return accesses[i];
    return null;
  endfunction

  // ------------------------------------------------------------------
  // Outcomes of one access
  // ------------------------------------------------------------------
  // An access can end aborted only through a core reset around it (the port
  // still sees the core in reset for up to three reg_clk cycles after the
  // pin rises) or by holding its request through a register-port reset
  // (interface specification, sections 6.3 and 6.4).
  function automatic bit case_abort_cause(plcr_case_access access);
    bit     low;
    longint from_time;
    from_time = access.req_time - 40;
    low = 1'b1;
    foreach (case_rst_rises[i]) if (case_rst_rises[i] <= from_time) low = 1'b0;
    foreach (case_rst_falls[i]) begin
      if (case_rst_falls[i] <= from_time) begin
        low = 1'b1;
        foreach (case_rst_rises[j]) if (case_rst_rises[j] > case_rst_falls[i] && case_rst_rises[j] <= from_time) low = 1'b0;
      end
      if (case_rst_falls[i] > from_time && case_rst_falls[i] <= access.ack_time) low = 1'b1;
    end
    if (low) return 1;
    if (access.hold) foreach (case_reg_rises[i]) if (case_reg_rises[i] <= access.ack_time) return 1;
    return 0;
  endfunction

  // one alternative: "aborted V", "data V" or "data bitI V"
  function automatic bit case_outcome(plcr_case_access access, string words[$], int first, int last,
                                      plcr_case_line line);
    longint value;
    int     index;
    if (last - first == 1 && words[first] == "aborted") begin
      if (!case_eval(words[last], value)) fail($sformatf("%s line %0d: bad value", case_label, line.number));
      return access.acked && access.status_read && access.status[1] == value[0] && (!value[0] || case_abort_cause(access));
    end
    if (last - first == 1 && words[first] == "data") begin
      if (!case_eval(words[last], value)) fail($sformatf("%s line %0d: bad value", case_label, line.number));
      return access.acked && access.result == value[31:0];
    end
    if (last - first == 2 && words[first] == "data" && words[first + 1].substr(0, 2) == "bit") begin
      index = words[first + 1].substr(3, words[first + 1].len() - 1).atoi();
      if (!case_eval(words[last], value)) fail($sformatf("%s line %0d: bad value", case_label, line.number));
      return access.acked && access.result[index] == value[0];
    end
    fail($sformatf("%s line %0d: unknown outcome", case_label, line.number));
    return 0;
  endfunction

  function automatic void case_check_access(plcr_case_line line, ref plcr_case_access accesses[$]);
    plcr_case_access access;
    longint          reference;
    longint          limit;
    int              split;
    bit              good;
    access = case_find(accesses, line.words[1]);
    if (access == null || !access.finished)
      fail($sformatf("%s line %0d: access %s never ran", case_label, line.number, line.words[1]));
    good = 1'b1;
    case (line.words[2])
      "ack": begin
        if (line.words.size() < 6 || line.words[3] != "within" || line.words[5] != "reg_clk")
          fail($sformatf("%s line %0d: expected 'ack within N reg_clk'", case_label, line.number));
        limit     = 10 * case_number(line, 4);
        reference = access.req_time;
        if (line.words.size() > 6) begin
          if (line.words.size() != 9 || line.words[7] != "reg_rst_n" || line.words[8] != "rises")
            fail($sformatf("%s line %0d: only 'after reg_rst_n rises' is known", case_label, line.number));
          reference = -1;
          foreach (case_reg_rises[i]) if (case_reg_rises[i] <= access.ack_time) reference = case_reg_rises[i];
        end
        good = access.acked && reference >= 0 && access.ack_time - reference <= limit;
      end
      "data":       good = case_outcome(access, line.words, 2, line.words.size() - 1, line);
      "aborted":    good = case_outcome(access, line.words, 2, line.words.size() - 1, line);
      "none":       good = !access.acked;
      "not-before": good = access.acked && access.ack_time >= case_number(line, 3);
      "either": begin
        split = -1;
        foreach (line.words[i]) if (line.words[i] == "or") split = i;
        if (split < 0) fail($sformatf("%s line %0d: 'either' without 'or'", case_label, line.number));
        // beside "aborted 1", the other outcome is a normal completion
        good = case_outcome(access, line.words, 3, split - 1, line) ||
               case_outcome(access, line.words, split + 1, line.words.size() - 1, line);
        if (line.words[3] == "aborted" && line.words[4] == "1" && !case_outcome(access, line.words, 3, split - 1, line))
          good = good && access.status_read && !access.status[1];
      end
      default: fail($sformatf("%s line %0d: unknown expectation '%s'", case_label, line.number, line.words[2]));
    endcase
    if (!good)
      fail($sformatf("%s line %0d '%s' failed: %s %s, data 0x%08h, PORT_STATUS 0x%08h, req at %0d, ack at %0d ns",
                     case_label, line.number, case_text(line), access.name, access.acked ? "acknowledged" : "not acknowledged",
                     access.result, access.status, access.req_time, access.ack_time));
  endfunction

  // ------------------------------------------------------------------
  // One replay of a timed case
  // ------------------------------------------------------------------
  // Case time T is the falling clk edge of cycle origin + T, so a pin set then
  // is sampled first by the edge that ends that cycle. The origin is a cycle
  // whose falling reg_clk edge launches requests, so the ns multiples of 10
  // of the case are register-clock edges.
  task automatic case_replay(plcr_case_line lines[$], string variable, longint value, bit illegal, bit verbose);
    plcr_case_line   timed[$];
    plcr_case_line   expects[$];
    plcr_case_access accesses[$];
    plcr_case_access waiting[$];
    plcr_case_access access;
    plcr_case_access current;
    plcr_case_line   fall;
    bit              status_phase;
    bit              progress;
    bit              settled;
    longint          predicted;
    longint          t;
    longint          first;
    longint          last;
    longint          diff_low;
    longint          diff_high;
    longint          minimum;
    longint          end_time;
    int              checked[$];
    string           summary;

    case_symbol.delete();
    case_symbol["NUM_BANKS"] = NUM_BANKS;
    case_symbol["LAST_A"]    = SUBSCRIBERS - 2;
    case_symbol["LAST_B"]    = SUBSCRIBERS - 1;
    if (variable != "") case_symbol[variable] = value;
    case_version++;
    case_rst_falls.delete();
    case_rst_rises.delete();
    case_reg_rises.delete();

    // statements, accesses and expectations of this part
    foreach (lines[i]) begin
      lines[i].done     = 1'b0;
      lines[i].shift    = 0;
      lines[i].version  = -1;
      lines[i].known    = 1'b0;
      lines[i].known_to = 1'b0;
      if (lines[i].words[0] == "at" || lines[i].words[0] == "poll") begin
        if (lines[i].words.size() < 4) fail($sformatf("%s line %0d: statement too short", case_label, lines[i].number));
        timed.push_back(lines[i]);
      end
      if (lines[i].words[0] == "expect") begin
        if (lines[i].words.size() < 3) fail($sformatf("%s line %0d: expectation too short", case_label, lines[i].number));
        expects.push_back(lines[i]);
        checked.push_back(0);
      end
    end
    foreach (timed[i]) begin
      if (timed[i].words[0] == "poll" || timed[i].words[2] == "access") begin
        access = new;
        if (timed[i].words[0] == "poll") begin
          if (timed[i].words.size() != 7 || timed[i].words[2] != "read" || timed[i].words[4] != "until")
            fail($sformatf("%s line %0d: expected 'poll T read ADDR until bitI V'", case_label, timed[i].number));
          access.name       = "poll";
          access.address    = 12'(case_number(timed[i], 3));
          access.poll       = 1'b1;
          access.poll_bit   = timed[i].words[5].substr(3, timed[i].words[5].len() - 1).atoi();
          access.poll_value = case_number(timed[i], 6) != 0;
        end else begin
          access.name    = timed[i].words[3];
          access.write   = timed[i].words[4] == "write";
          access.address = 12'(case_number(timed[i], 5));
          if (access.write) begin
            access.data = 32'(case_number(timed[i], 6));
            access.hold = timed[i].words.size() > 7 && timed[i].words[7] == "hold";
          end else if (timed[i].words[4] != "read") begin
            fail($sformatf("%s line %0d: access must read or write", case_label, timed[i].number));
          end
        end
        if (case_find(accesses, access.name) != null)
          fail($sformatf("%s line %0d: access %s named twice", case_label, timed[i].number, access.name));
        foreach (expects[j]) begin
          if (expects[j].words[1] == access.name)
            foreach (expects[j].words[w]) if (expects[j].words[w] == "aborted") access.status_wanted = 1'b1;
        end
        accesses.push_back(access);
      end
    end

    // A reset pulse shorter than two cycles of its clock breaks the interface
    // specification (section 3.2), as in reg_reset_stale_completion.case and
    // outputs_in_first_reset_cycle.case. It is stretched to two cycles, and
    // every statement timed with its release moves with it.
    foreach (timed[i]) begin
      if (timed[i].words[0] == "at" && timed[i].words[2] == "pin" && timed[i].words[4] == "1" &&
          (timed[i].words[3] == "rst_n" || timed[i].words[3] == "reg_rst_n")) begin
        fall = null;
        for (int j = 0; j < i; j++)
          if (timed[j].words[2] == "pin" && timed[j].words[3] == timed[i].words[3] && timed[j].words[4] == "0") fall = timed[j];
        if (fall != null) begin
          void'(case_eval(timed[i].words[1], last, 0));
          void'(case_eval(fall.words[1], first, 0));
          diff_low = last - first;
          void'(case_eval(timed[i].words[1], last, 1000003));
          void'(case_eval(fall.words[1], first, 1000003));
          diff_high = last - first;
          minimum   = (timed[i].words[3] == "rst_n") ? 2 : 20;
          if (diff_low == diff_high && diff_low < minimum && timed[i].shift == 0) begin
            if (verbose)
              $display("model_cases: %s line %0d: %s pulse of %0d ns stretched to %0d ns, the shortest legal pulse",
                       case_label, timed[i].number, timed[i].words[3], diff_low, minimum);
            foreach (timed[j]) if (timed[j].words[1] == timed[i].words[1]) timed[j].shift = minimum - diff_low;
          end
        end
      end
    end

    // return every pin to its power-up level, legally
    stop_traffic();
    while (call_pending) @(negedge clk);
    @(negedge clk);
    for (int d = 0; d < 2; d++) begin
      refund_holding[d]        = 1'b0;
      traffic_refund_bucket[d] = -1;
    end
    rst_n        = 1'b0;
    reg_rst_n    = 1'b0;
    staged_valid = 1'b0;
    wait_cycles(4);
    bist_mode    = 1'b0;
    wait_cycles(4);
    while ((cycle % 10) != reg_phase) @(negedge clk);

    // an illegal part is counted by the mode pin assertion, not failed
    mode_violation_allowed = illegal;
    mode_violations        = 0;
    case_origin            = cycle;
    current                = null;
    status_phase           = 1'b0;
    end_time               = -1;

    forever begin
      t = cycle - case_origin;
      if (t > CASE_STALL) begin
        foreach (timed[i]) if (!timed[i].done) fail($sformatf("%s stalled at line %0d '%s'", case_label, timed[i].number, case_text(timed[i])));
        fail($sformatf("%s stalled with a register access pending", case_label));
      end

      // cycles named by slot_start
      if (slot_start === 1'b1 && case_rst_rises.size() > 0) begin
        if (!case_symbol.exists("first_slot"))
          case_bind("first_slot", t);
        else if (!case_symbol.exists("restamp_end") && case_rst_rises[$] > case_symbol["first_slot"])
          case_bind("restamp_end", t);
      end

      do begin
        progress = 1'b0;
        foreach (timed[i]) begin
          if (!timed[i].done) case_resolve(timed[i], 1, 0);
          if (!timed[i].done && timed[i].known && timed[i].when <= t) begin
            timed[i].done = 1'b1;
            progress      = 1'b1;
            if (timed[i].words[0] == "poll") begin
              waiting.push_back(case_find(accesses, "poll"));
            end else begin
              case (timed[i].words[2])
                "pin":            case_pin(timed[i], t);
                "access":         waiting.push_back(case_find(accesses, timed[i].words[3]));
                "desc", "refund": case_stream(timed[i]);
                default: fail($sformatf("%s line %0d: unknown statement '%s'", case_label, timed[i].number, timed[i].words[2]));
              endcase
            end
          end
        end

        // requester: one access at a time, then PORT_STATUS where an expectation asks for it
        if (current != null && !call_pending) begin
          progress = 1'b1;
          if (!status_phase) begin
            if (call_req_cycle != current.req_cycle)
              fail($sformatf("bench: %s request raised in cycle %0d, expected %0d", current.name, call_req_cycle, current.req_cycle));
            current.acked  = !call_aborted;
            current.result = call_result;
            if (current.acked) current.ack_time = call_ack_cycle - case_origin;
            if (current.poll && (!current.acked || current.result[current.poll_bit] != current.poll_value)) begin
              current.tries++;
              if (current.tries > 2000) fail($sformatf("%s: poll never read the value", case_label));
              waiting.push_front(current);
              current = null;
            end else if (current.status_wanted && current.acked) begin
              call_write     = 1'b0;
              call_address   = ADDR_PORT_STATUS;
              call_data      = 32'h0;
              call_immediate = 1'b0;
              call_limit     = 3000;
              call_hold      = 1'b0;
              call_pending   = 1'b1;
              status_phase   = 1'b1;
            end else begin
              current.finished = 1'b1;
              case_bind({current.name, ".done"}, t);
              current = null;
            end
          end else begin
            current.status_read = !call_aborted;
            current.status      = call_result;
            current.finished    = 1'b1;
            case_bind({current.name, ".done"}, t);
            current      = null;
            status_phase = 1'b0;
          end
        end
        if (current == null && waiting.size() > 0) begin
          progress       = 1'b1;
          current        = waiting.pop_front();
          call_write     = current.write;
          call_address   = current.address;
          call_data      = current.data;
          call_immediate = 1'b0;
          call_limit     = 3000;
          call_hold      = current.hold;
          call_pending   = 1'b1;
          predicted      = cycle;
          while ((predicted % 10) != reg_phase) predicted++;
          current.req_cycle = predicted;
          current.req_time  = predicted - case_origin;
          if (!case_symbol.exists({current.name, ".req"})) case_bind({current.name, ".req"}, current.req_time);
        end
      end while (progress);

      // output windows
      settled = (current == null && waiting.size() == 0);
      foreach (timed[i]) if (!timed[i].done) settled = 1'b0;
      foreach (expects[i]) begin
        if (expects[i].words.size() == 7 && expects[i].words[3] == "from") begin
          if (expects[i].words[5] != "to") fail($sformatf("%s line %0d: expected 'from T1 to T2'", case_label, expects[i].number));
          case_resolve(expects[i], 4, 6);
          if (expects[i].known && t >= expects[i].when && !(expects[i].known_to && t >= expects[i].finish_at) &&
              !case_before_reset(expects[i], t)) begin
            checked[i]++;
            if (case_output(expects[i]) !== (expects[i].words[2] == "1"))
              fail($sformatf("%s line %0d '%s': %s is %b at %0d ns", case_label, expects[i].number, case_text(expects[i]),
                             expects[i].words[1], case_output(expects[i]), t));
          end
          if (expects[i].words[6] != "end" && !(expects[i].known_to && t >= expects[i].finish_at)) settled = 1'b0;
        end
      end
      if (settled && end_time < 0) end_time = t + 100;
      if (end_time >= 0 && t >= end_time) break;
      @(negedge clk);
    end
    case_bind("end", t);
    stop_traffic();
    mode_violation_allowed = 1'b0;

    // expectations
    foreach (expects[i]) begin
      if (expects[i].words.size() == 7 && expects[i].words[3] == "from") begin
        if (checked[i] == 0) fail($sformatf("%s line %0d: output window never checked", case_label, expects[i].number));
      end else begin
        case_check_access(expects[i], accesses);
      end
    end
    if (illegal) begin
      if (mode_violations == 0) fail($sformatf("%s: the mode pin assertion did not flag the illegal stimulus", case_label));
      $display("model_cases: %s: illegal stimulus flagged %0d time(s) by the mode pin assertion", case_label, mode_violations);
    end

    if (failed) return;
    summary = "";
    foreach (accesses[i]) begin
      summary = {summary, $sformatf(" %s:", accesses[i].name)};
      if (!accesses[i].acked)
        summary = {summary, "cut"};
      else
        summary = {summary, $sformatf("%0h@%0d", accesses[i].result, (accesses[i].ack_time - accesses[i].req_time) / 10)};
      if (accesses[i].status_read) summary = {summary, $sformatf("/st%0h", accesses[i].status[2:0])};
    end
    $display("model_cases: %s passed,%s", case_label, summary);
  endtask

  task automatic run_timed_case(string path, plcr_case_line lines[$]);
    plcr_case_line parts[2][$];
    string         variable;
    longint        values[$];
    longint        value;
    bit            illegal;
    int            part;
    part     = 0;
    illegal  = 1'b0;
    variable = "";
    foreach (lines[i]) begin
      case (lines[i].words[0])
        "case", "run": ;
        "clock": begin
          if (lines[i].words.size() != 3) fail($sformatf("%s line %0d: clock needs NAME PERIOD", path, lines[i].number));
          if ((lines[i].words[1] == "clk" && lines[i].words[2].atoreal() != period_ns) ||
              (lines[i].words[1] == "reg_clk" && lines[i].words[2].atoreal() != 10.0))
            fail($sformatf("%s line %0d: the bench runs clk at %0.1f ns and reg_clk at 10 ns", path, lines[i].number, period_ns));
        end
        "illegal": illegal = 1'b1;
        "legal": begin
          if (!illegal || part != 0) fail($sformatf("%s line %0d: 'legal' must follow an 'illegal' part", path, lines[i].number));
          part = 1;
        end
        "sweep": begin
          if (lines[i].words.size() < 3 || variable != "") fail($sformatf("%s line %0d: one sweep with values", path, lines[i].number));
          variable = lines[i].words[1];
          for (int j = 2; j < lines[i].words.size(); j++) begin
            case_label = path;
            if (!case_eval(lines[i].words[j], value)) fail($sformatf("%s line %0d: bad sweep value", path, lines[i].number));
            values.push_back(value);
          end
        end
        "at", "poll", "expect": parts[part].push_back(lines[i]);
        default: fail($sformatf("%s line %0d: unknown statement '%s'", path, lines[i].number, lines[i].words[0]));
      endcase
    end
    if (values.size() == 0) values.push_back(0);
    for (int p = 0; p <= part; p++) begin
      foreach (values[v]) begin
        case_label = (variable == "") ? path : $sformatf("%s %s=%0d", path, variable, values[v]);
        if (part == 1) case_label = {case_label, (p == 0) ? " (illegal part)" : " (legal part)"};
        case_replay(parts[p], variable, values[v], illegal && p == 0, v == 0);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Pipeline cases
  // ------------------------------------------------------------------
  // A register meter write takes the first free operation after the core
  // has the command, which no pin selects. "regop K A" of
  // meter_write_profile_forward.case and meter_write_stamp_forward.case is
  // therefore replayed by keeping every A and B operation busy with traffic
  // to another subscriber from well before the command until well after its
  // acknowledge, except operation A of slot K. Slots count from the first
  // slot_start of the schedule, so their ticks are known.
  function automatic bit pipeline_ticks_ok(plcr_case_line quiet[$], plcr_case_line boundary[$], longint base);
    longint a;
    longint b;
    foreach (quiet[i]) begin
      a = case_number(quiet[i], 2);
      b = case_number(quiet[i], 3);
      if (tick_at(base + a) != tick_at(base + b)) return 0;
    end
    foreach (boundary[i]) begin
      a = case_number(boundary[i], 2);
      // The tick advances only at phase-0 cycles, so a boundary elsewhere moves to
      // the next one: 4K+7 of meter_write_stamp_forward.case becomes 4K+8, still
      // between the cycles 6 of the write and of the refund.
      if (a % 4 != 0) a = a + 4 - (a % 4);
      if (tick_at(base + a) != tick_at(base + a - 1) + 1) return 0;
    end
    return 1;
  endfunction

  task automatic run_pipeline_case(string path, plcr_case_line lines[$]);
    plcr_case_line   profiles[$];
    plcr_case_line   meters_in[$];
    plcr_case_line   descs[$];
    plcr_case_line   decisions[$];
    plcr_case_line   quiet[$];
    plcr_case_line   boundary[$];
    plcr_case_line   regop;
    plcr_case_line   admit;
    plcr_case_line   meter_expect;
    plcr_case_line   reset_line;
    longint          origin;
    longint          base;
    longint          rise;
    longint          slot;
    longint          last;
    longint          k_slot;
    longint          k_first;
    longint          k_last;
    longint          value;
    longint          committed;
    longint          excess;
    int              profile;
    int              d;
    int              s;
    int              filler;
    int              filler_profile;
    int              written;
    int              handle;
    int              found;
    int              observed[$];
    logic [63:0]     word;
    logic [15:0]     handles[2][$];
    int              colors[2][$];
    string           text;

    case_label = path;
    case_symbol.delete();
    case_symbol["NUM_BANKS"] = NUM_BANKS;
    case_symbol["LAST_A"]    = SUBSCRIBERS - 2;
    case_symbol["LAST_B"]    = SUBSCRIBERS - 1;
    regop        = null;
    admit        = null;
    meter_expect = null;
    reset_line   = null;
    foreach (lines[i]) begin
      case (lines[i].words[0])
        "case", "run": ;
        "clock": begin
          if (lines[i].words.size() != 3 || (lines[i].words[1] == "clk" && lines[i].words[2].atoreal() != period_ns))
            fail($sformatf("%s line %0d: the bench runs clk at %0.1f ns", path, lines[i].number, period_ns));
        end
        "profile": begin
          if (lines[i].words.size() != 10) fail($sformatf("%s line %0d: profile needs 9 fields", path, lines[i].number));
          profiles.push_back(lines[i]);
        end
        "meter": begin
          if (lines[i].words.size() != 6) fail($sformatf("%s line %0d: meter needs 5 fields", path, lines[i].number));
          meters_in.push_back(lines[i]);
        end
        "desc": begin
          if (lines[i].words.size() != 7) fail($sformatf("%s line %0d: desc needs 6 fields", path, lines[i].number));
          descs.push_back(lines[i]);
        end
        "expect": begin
          if (lines[i].words.size() == 7 && lines[i].words[1] == "meter") meter_expect = lines[i];
          else if (lines[i].words.size() == 4) decisions.push_back(lines[i]);
          else fail($sformatf("%s line %0d: unknown expectation", path, lines[i].number));
        end
        "reset": begin
          if (lines[i].words.size() != 3 || lines[i].words[1] != "core") fail($sformatf("%s line %0d: expected 'reset core T'", path, lines[i].number));
          reset_line = lines[i];
        end
        "regop": begin
          if (lines[i].words.size() != 9 && lines[i].words.size() != 11) fail($sformatf("%s line %0d: regop needs 8 or 10 fields", path, lines[i].number));
          if (lines[i].words[1] != "K" || lines[i].words[2] != "A" || lines[i].words[3] != "write" || regop != null)
            fail($sformatf("%s line %0d: the bench replays one 'regop K A write'", path, lines[i].number));
          regop = lines[i];
        end
        "admit": begin
          if (lines[i].words.size() != 8 || lines[i].words[1] != "K" || lines[i].words[2] != "B" || lines[i].words[3] != "refund")
            fail($sformatf("%s line %0d: the bench replays 'admit K B refund'", path, lines[i].number));
          admit = lines[i];
        end
        "quiet", "boundary": begin
          if (lines[i].words[1] != "tick" || lines[i].words.size() != ((lines[i].words[0] == "quiet") ? 4 : 3))
            fail($sformatf("%s line %0d: expected a tick statement", path, lines[i].number));
          if (lines[i].words[0] == "quiet") quiet.push_back(lines[i]);
          else boundary.push_back(lines[i]);
        end
        default: fail($sformatf("%s line %0d: unknown statement '%s'", path, lines[i].number, lines[i].words[0]));
      endcase
    end
    if ((admit != null || quiet.size() > 0 || boundary.size() > 0 || meter_expect != null) && regop == null)
      fail($sformatf("%s: slot K is only placed by a regop statement", path));
    if (regop != null && (reset_line != null || descs.size() > 0))
      fail($sformatf("%s: regop is not replayed together with descriptors or a core reset", path));

    // fresh start, every pin legal
    stop_traffic();
    @(negedge clk);
    rst_n        = 1'b0;
    reg_rst_n    = 1'b0;
    staged_valid = 1'b0;
    wait_cycles(4);
    bist_mode    = 1'b0;
    wait_cycles(12);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_running();
    origin = cycle;

    foreach (profiles[i])
      write_profile(parse_dir(profiles[i].words[1], path), int'(case_number(profiles[i], 2)),
                    make_profile(case_number(profiles[i], 3), case_number(profiles[i], 4), int'(case_number(profiles[i], 5)),
                                 case_number(profiles[i], 6), case_number(profiles[i], 7), case_number(profiles[i], 8) != 0,
                                 case_number(profiles[i], 9) != 0));
    foreach (meters_in[i]) begin
      d = parse_dir(meters_in[i].words[1], path);
      s = int'(case_number(meters_in[i], 2));
      reserved[d][s] = 1'b1;
      write_meter(d, s, case_number(meters_in[i], 3), case_number(meters_in[i], 4), int'(case_number(meters_in[i], 5)));
    end
    for (int dd = 0; dd < 2; dd++) begin
      handles[dd].delete();
      colors[dd].delete();
      case_handles[dd].delete();
      case_colors[dd].delete();
    end

    // Core reset alone; slots then count from its first slot_start. Sweep
    // steps fill every meter to its caps long before the reset (datasheet,
    // section 6.1), and the restamp keeps the tokens, so as written in
    // restamp_forward_distance_8.case every descriptor would pass, green,
    // whatever word it used. Each case meter therefore
    // loses its committed tokens to a descriptor of its committed burst, in
    // the slots just after a tick boundary and 16 cycles before the reset, so
    // that no credit comes between: the restamped word then holds no
    // committed tokens, while the word from before the reset refills to the
    // caps from its old timestamp.
    if (reset_line != null) begin
      if (cycle + 16 > origin + case_number(reset_line, 2)) fail($sformatf("%s: the setup ran past the core reset time", path));
      base  = first_slot + ((origin + case_number(reset_line, 2) - first_slot + TICK_CYCLES - 1) / TICK_CYCLES) * TICK_CYCLES;
      found = 0;
      for (int dd = 0; dd < 2; dd++) begin
        written = 0;
        foreach (meters_in[i]) begin
          d = parse_dir(meters_in[i].words[1], path);
          if (d == dd) begin
            s = int'(case_number(meters_in[i], 2));
            inject_descriptor(d, base + 4 * written, s, int'(profile_word[d][int'(case_number(meters_in[i], 5))][69:52]), 0,
                              16'hE000 + found);
            written++;
            found++;
          end
        end
        if (4 * written + 16 > TICK_CYCLES - 8) fail($sformatf("%s: too many meters to empty inside one tick", path));
        if (4 * written + 16 > last || dd == 0) last = 4 * written + 16;
      end
      wait_until(base + last);
      $display("model_cases: %s: core reset %0d ticks after the meters were written, committed buckets emptied first", path,
               (cycle - reg_ack_cycle) / TICK_CYCLES);
      rst_n        = 1'b0;
      staged_valid = 1'b0;
      wait_cycles(10);
      rst_n = 1'b1;
      rise  = cycle;
      base  = rise + 3 + RESTAMP_CYCLES;
      case_record = 1'b1;
      last = base;
      foreach (descs[i]) begin
        slot = base + 4 * case_number(descs[i], 1);
        inject_descriptor(parse_dir(descs[i].words[2], path), slot, int'(case_number(descs[i], 3)), int'(case_number(descs[i], 4)),
                          int'(case_number(descs[i], 5)), int'(case_number(descs[i], 6)));
        if (slot > last) last = slot;
      end
      wait_running();
      if (first_slot != base) fail($sformatf("%s: first slot_start %0d cycles after rst_n rose, expected %0d", path,
                                             first_slot - rise, base - rise));
      wait_until(last + 40);
    end

    // register meter write in operation A of slot K
    if (regop != null) begin
      d         = parse_dir(regop.words[4], path);
      s         = int'(case_number(regop, 5));
      committed = case_number(regop, 6);
      excess    = case_number(regop, 7);
      profile   = int'(case_number(regop, 8));
      value     = 0;
      if (regop.words.size() == 11) begin
        if (regop.words[9] != "stamp") fail($sformatf("%s line %0d: expected 'stamp S'", path, regop.number));
        value = case_number(regop, 10);
      end
      if (admit != null && (parse_dir(admit.words[4], path) != d || case_number(admit, 5) != s))
        fail($sformatf("%s: the admitted refund must meet the meter write", path));
      reserved[d][s] = 1'b1;
      filler_profile = int'(case_number(profiles[0], 2));
      foreach (profiles[i]) if (parse_dir(profiles[i].words[1], path) == d) filler_profile = int'(case_number(profiles[i], 2));
      filler = pick_subscriber(d, ((s / 256) + 1) % NUM_BANKS);
      write_full(d, filler, filler_profile);

      // staging, the timestamp field included, which the block must ignore
      reg_write(ADDR_MTR_DATA0, 32'(committed));
      reg_write(ADDR_MTR_DATA1, 32'(excess));
      reg_write(ADDR_MTR_DATA2, (32'(value) << 16) | 32'(profile));
      staged_valid = 1'b0;

      // slot K: the command reaches the core well before it, and the ticks fall as the case asks
      k_slot = (cycle + 160 - first_slot + 3) / 4;
      found  = 0;
      for (int tries = 0; tries < 64 && found == 0; tries++) begin
        case_bind("K", k_slot);
        if (pipeline_ticks_ok(quiet, boundary, first_slot)) found = 1;
        else k_slot++;
      end
      if (found == 0) fail($sformatf("%s: no slot K meets the tick statements", path));
      k_first = k_slot - 24;
      k_last  = k_slot + 40;
      if (meter_expect != null && (parse_dir(meter_expect.words[2], path) != d || case_number(meter_expect, 3) != s))
        fail($sformatf("%s: expect meter must name the written subscriber", path));

      // busy operations: filler descriptors in A, one refund per slot in B (accepted
      // in phase 3, so admitted in the next slot's B). The three slots after K carry
      // descriptors to the written subscriber, whose colours show the word, since a
      // later register read would refill it to the caps.
      observed.delete();
      if (meter_expect != null) begin
        observed.push_back(int'(case_number(meter_expect, 4) / 16));
        observed.push_back(int'(case_number(meter_expect, 5) / 16));
        observed.push_back(1);
      end
      for (longint j = k_first; j <= k_last; j++) begin
        handle = 16'hF000 + int'(j - k_first);
        if (j > k_slot && j - k_slot <= observed.size())
          inject_descriptor(d, first_slot + 4 * j, s, observed[j - k_slot - 1], 0, handle);
        else if (j != k_slot)
          inject_descriptor(d, first_slot + 4 * j, filler, 64, 0, handle);
        if (j > k_first) begin
          if (j == k_slot && admit != null)
            inject_refund(d, first_slot + 4 * (j - 1) + 3, s, int'(case_number(admit, 6)), case_number(admit, 7) != 0);
          else
            inject_refund(d, first_slot + 4 * (j - 1) + 3, filler, 64, 1'b0);
        end
      end
      case_record = 1'b1;

      // the command, posted without waiting for its acknowledge
      wait_until(first_slot + 4 * (k_first + 2));
      request_direction  = d;
      request_subscriber = s;
      request_write      = 1'b1;
      request_committed  = committed;
      request_excess     = excess;
      request_profile    = profile;
      request_core_reset = 1'b0;
      request_start      = cycle;
      request_active     = 1'b1;
      write_serial[d]++;
      call_write     = 1'b1;
      call_address   = ADDR_MTR_CMD;
      call_data      = (32'd1 << 13) | (32'(d) << 12) | 32'(s);
      call_immediate = 1'b0;
      call_limit     = REG_LIMIT;
      call_hold      = 1'b0;
      call_pending   = 1'b1;

      // the meter word after operation B of slot K, from the scoreboard's serial model
      wait_until(first_slot + 4 * k_slot + 3);
      if (meter_expect != null) begin
        written = 0;
        foreach (meters[d][s][i]) begin
          if (meters[d][s][i].written) begin
            written++;
            if (meters[d][s][i].committed != case_number(meter_expect, 4) || meters[d][s][i].excess != case_number(meter_expect, 5) ||
                meters[d][s][i].profile != int'(case_number(meter_expect, 6)))
              fail($sformatf("%s line %0d: serial model gives tc %0d te %0d profile %0d after slot K", path, meter_expect.number,
                             meters[d][s][i].committed, meters[d][s][i].excess, meters[d][s][i].profile));
          end
        end
        if (written != 1) fail($sformatf("%s: %0d candidate meter writes by slot K, expected one", path, written));
      end
      while (call_pending) @(negedge clk);
      request_active = 1'b0;
      if (call_aborted) fail($sformatf("%s: meter write cut", path));
      if (call_ack_cycle >= first_slot + 4 * k_last)
        fail($sformatf("%s: meter write acknowledged after the busy slots, so not in slot K", path));
      close_write();
      foreach (meters[d][s][i]) begin
        if (meters[d][s][i].write_cycle != first_slot + 4 * k_slot + 1)
          fail($sformatf("%s: the scoreboard placed the meter write at cycle %0d, not in operation A of slot K", path,
                         meters[d][s][i].write_cycle - first_slot));
      end
      wait_until(first_slot + 4 * k_last + 40);
      $display("model_cases: %s: slot K = %0d, meter write acknowledged %0d cycles after its operation", path,
               k_slot, call_ack_cycle - (first_slot + 4 * k_slot + 1));
    end

    drain();
    case_record = 1'b0;

    // decisions of the case's own handles, in order
    for (int dd = 0; dd < 2; dd++) begin
      foreach (case_handles[dd][i]) begin
        foreach (descs[j]) begin
          if (parse_dir(descs[j].words[2], path) == dd && case_handles[dd][i] == 16'(case_number(descs[j], 6))) begin
            handles[dd].push_back(case_handles[dd][i]);
            colors[dd].push_back(case_colors[dd][i]);
          end
        end
      end
    end
    text = "";
    foreach (decisions[i]) begin
      d = parse_dir(decisions[i].words[1], path);
      if (handles[d].size() == 0)
        fail($sformatf("%s line %0d: no %s decision left for handle %0d", path, decisions[i].number, direction_name(d),
                       case_number(decisions[i], 2)));
      if (handles[d][0] != 16'(case_number(decisions[i], 2)) || colors[d][0] != int'(case_number(decisions[i], 3)))
        fail($sformatf("%s line %0d: %s decision is handle 0x%0h %s, the case expects 0x%0h %s", path, decisions[i].number,
                       direction_name(d), handles[d][0], color_name(colors[d][0]), case_number(decisions[i], 2),
                       color_name(int'(case_number(decisions[i], 3)))));
      text = {text, $sformatf(" 0x%0h:%s", handles[d][0], color_name(colors[d][0]))};
      void'(handles[d].pop_front());
      void'(colors[d].pop_front());
    end
    if (handles[0].size() + handles[1].size() > 0) fail($sformatf("%s: decisions the case does not expect", path));
    if (regop != null) begin
      foreach (case_handles[d][i])
        if (case_handles[d][i] > 16'hF000 + 16'(k_slot - k_first) && case_handles[d][i] <= 16'hF000 + 16'(k_slot - k_first + observed.size()))
          text = {text, $sformatf(" slot K+%0d:%s", case_handles[d][i] - 16'hF000 - 16'(k_slot - k_first), color_name(case_colors[d][i]))};
      read_meter(d, s, word);
      text = {text, $sformatf(" read back tc %0d te %0d stamp %0d profile %0d", word[21:0], word[43:22], word[55:44], word[63:56])};
    end
    check_all_counters();
    if (!failed) $display("model_cases: %s passed,%s", path, text);
  endtask

  task automatic run_model_case(string path);
    plcr_case_line lines[$];
    bit            pipeline;
    case_label = path;
    read_case_file(path, lines);
    pipeline = 1'b0;
    foreach (lines[i]) begin
      case (lines[i].words[0])
        "profile", "meter", "desc", "reset", "regop", "admit", "quiet", "boundary": pipeline = 1'b1;
        default: ;
      endcase
    end
    if (pipeline) run_pipeline_case(path, lines);
    else run_timed_case(path, lines);
  endtask

  task automatic test_model_cases();
    string files[$];
    string only;
    int    ran;
    list_model_cases(files);
    cycle_limit = 2900000;
    if (period_ns != 1.0) fail("model_cases: the case times need a 1 ns core clock");
    only = "";
    void'($value$plusargs("case=%s", only));
    power_up();
    ran = 0;
    foreach (files[i]) begin
      if (only == "" || files[i] == {"tests/cases/", only, ".case"}) begin
        run_model_case(files[i]);
        ran++;
      end
    end
    if (ran == 0) fail("model_cases: no case ran");
    $display("model_cases: %0d case files replayed", ran);
  endtask

  // ================================================================
  // Start
  // ================================================================
  task automatic init_bench();
    failed         = 1'b0;
    test_name      = "";
    cycle_limit    = 200000;
    random_state   = 64'h2545_F491_4F6C_DD1D;
    rst_n          = 1'b0;
    reg_rst_n      = 1'b0;
    reg_req        = 1'b0;
    reg_we         = 1'b0;
    reg_addr       = '0;
    reg_wdata      = '0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;
    bist_mode      = 1'b0;
    bist_start     = 1'b0;
    plcr_sram_fault_pkg::read_fault = '0;
    run_state      = ST_RESET;
    outputs_valid  = 1'b0;
    reset_seen     = 1'b0;
    reset_cycle    = 0;
    release_cycle  = 0;
    rst_low_cycle  = 0;
    first_slot     = 0;
    last_slot      = 0;
    epoch          = 0;
    rst_rise_cycle = 0;
    rst_fall_cycle = 0;
    core_reset_edges = -1;
    track_position = 1'b0;
    hypothesis_limit = 400;
    latency_min    = 64'h7FFF_FFFF;
    latency_max    = 0;
    decisions_total = 0;
    window_start   = 64'h7FFF_FFFF_FFFF;
    window_end     = 64'h7FFF_FFFF_FFFF;
    request_active     = 1'b0;
    request_direction        = 0;
    request_subscriber = 0;
    request_write      = 1'b0;
    request_core_reset = 1'b0;
    request_start      = 0;
    staged_valid   = 1'b0;
    reg_req_at_edge = 1'b0;
    reg_ack_before = 1'b0;
    reg_reset_low  = 0;
    case_record    = 1'b0;
    clear_counts();
    for (int d = 0; d < 2; d++) begin
      next_seq[d]               = 0;
      next_handle[d]            = 16'd1;
      window_decisions[d]       = 0;
      window_refunds[d]         = 0;
      starve_check[d]           = 1'b0;
      free_ops[d]               = 0;
      track_subscriber[d]       = -1;
      write_serial[d]           = 0;
      write_noted[d]            = 0;
      traffic_desc_on[d]            = 1'b0;
      traffic_refund_on[d]          = 1'b0;
      traffic_desc_percent[d]       = 0;
      traffic_refund_percent[d]     = 0;
      traffic_hot_percent[d]        = 0;
      traffic_refund_hot_percent[d] = 0;
      traffic_len_min[d]            = 64;
      traffic_len_max[d]            = 64;
      traffic_refund_len_min[d]     = 64;
      traffic_refund_len_max[d]     = 64;
      traffic_refund_bucket[d]      = -1;
      traffic_color_mode[d]         = 0;
      traffic_gap_period[d]         = 0;
      traffic_until[d]              = 64'h7FFF_FFFF_FFFF;
      refund_holding[d]         = 1'b0;
      refund_single[d]          = 1'b0;
      desc_valid_drive[d]       = 1'b0;
      desc_subscriber_drive[d]  = '0;
      desc_length_drive[d]      = '0;
      desc_color_drive[d]       = '0;
      desc_handle_drive[d]      = '0;
      rfd_valid_drive[d]        = 1'b0;
      rfd_subscriber_drive[d]   = '0;
      rfd_length_drive[d]       = '0;
      rfd_bucket_drive[d]       = 1'b0;
      for (int p = 0; p < 256; p++) profile_known[d][p] = 1'b0;
      for (int s = 0; s < SUBSCRIBERS; s++) begin
        set_unknown(d, s);
        meter_fold[d][s]    = 1'b0;
        last_op_cycle[d][s] = -1;
        last_op_kind[d][s]  = 0;
        reserved[d][s]      = 1'b0;
        green_bytes[d][s]   = 0;
        yellow_bytes[d][s]  = 0;
      end
    end
    for (int i = 0; i < 16; i++) begin
      write_after_cover[i]  = 0;
      write_before_cover[i] = 0;
      for (int a = 0; a < 2; a++) for (int b = 0; b < 2; b++) distance_cover[a][b][i] = 0;
    end
  endtask

  // Each run has its own process so that no single coroutine holds them all
  int run_selected = 0;

  task automatic finish_run();
    print_latency();
    if (!failed) $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    longint unsigned seed;
    run_selected = 0;
    init_bench();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ (seed * 64'h9E37_79B9_7F4A_7C15);
    trace_on = $test$plusargs("trace");
    $display("run %s", test_name);
    case (test_name)
      "workload":      run_selected = 1;
      "storm":         run_selected = 2;
      "rates":         run_selected = 3;
      "idle_wrap":     run_selected = 4;
      "core_reset":    run_selected = 5;
      "reg_reset":     run_selected = 6;
      "reset_offsets": run_selected = 7;
      "bist":          run_selected = 8;
      "bist_fault":    run_selected = 9;
      "errors":        run_selected = 10;
      "cases":         run_selected = 11;
      "model_cases":   run_selected = 12;
      default:         fail($sformatf("unknown run '%s'", test_name));
    endcase
  end

  initial begin wait (run_selected == 1);  test_workload();      finish_run(); end
  initial begin wait (run_selected == 2);  test_storm();         finish_run(); end
  initial begin wait (run_selected == 3);  test_rates();         finish_run(); end
  initial begin wait (run_selected == 4);  test_idle_wrap();     finish_run(); end
  initial begin wait (run_selected == 5);  test_core_reset();    finish_run(); end
  initial begin wait (run_selected == 6);  test_reg_reset();     finish_run(); end
  initial begin wait (run_selected == 7);  test_reset_offsets(); finish_run(); end
  initial begin wait (run_selected == 8);  run_bist(1'b0);       finish_run(); end
  initial begin wait (run_selected == 9);  run_bist(1'b1);       finish_run(); end
  initial begin wait (run_selected == 10); test_errors();        finish_run(); end
  initial begin wait (run_selected == 11); test_cases();         finish_run(); end
  initial begin wait (run_selected == 12); test_model_cases();   finish_run(); end

  // watchdog on simulated time, in case the clock stops
  initial begin
    #(3ms);
    fail("watchdog: simulated time limit");
  end

endmodule
