// Partition testbench engine

module rslv_bank_bench #(
  parameter int LANES = 4
) (
  output logic         clk,
  output logic         rst_n,

  output logic         wr_valid,
  output logic [7:0]   wr_quad,
  output logic [3:0]   wr_mask,
  output logic [1:0]   wr_epoch,
  output logic [255:0] wr_data,
  input  logic         wr_credit,

  output logic         rq_valid,
  output logic [7:0]   rq_quad,
  output logic [1:0]   rq_pass,
  output logic         rq_group,
  output logic [1:0]   rq_filter,
  input  logic         rq_credit,

  output logic         sb_active,
  output logic [1:0]   sb_epoch,
  output logic [8:0]   sb_boundary,
  output logic         sb_queued,
  output logic [1:0]   sb_queued_epoch,

  output logic         cfg_valid,
  output logic [4:0]   cfg_index,
  output logic [15:0]  cfg_data,

  output logic         dbg_req_valid,
  output logic [7:0]   dbg_req_quad,
  output logic [1:0]   dbg_req_sample,
  input  logic         dbg_rsp_valid,
  input  logic [63:0]  dbg_rsp_data,

  input  logic         res_valid,
  input  logic [1:0]   res_pass,
  input  logic [63:0]  res_data,

  output logic         scan_en,
  output logic [3:0]   scan_in,
  input  logic [3:0]   scan_out
);

  import rslv_model_pkg::*;

  localparam int GROUPS = (LANES == 2) ? 2 : 1;
  localparam int HISTORY = 64;
  localparam int WRITE_CREDITS = 4;
  localparam int READ_CREDITS = 8;
  localparam int RESULT_DELAY = 10;
  localparam int DEBUG_DELAY = 4;
  localparam int MAX_ERRORS = 20;

  // Arbiter outcomes
  localparam int GRANT_NONE = 0;
  localparam int GRANT_WRITE = 1;
  localparam int GRANT_READ = 2;
  localparam int GRANT_DEBUG = 3;

  typedef struct {
    logic [7:0]   quad;
    logic [3:0]   mask;
    logic [255:0] data;
    int           epoch;
    int           sent;
    int           state;
  } write_t;

  // write states
  localparam int WRITE_WAITING = 0;
  localparam int WRITE_SENT = 1;
  localparam int WRITE_GRANTED = 2;
  localparam int WRITE_UNCERTAIN = 3;
  localparam int WRITE_ABANDONED = 4;

  typedef struct {
    int          resolve;
    logic [7:0]  quad;
    logic [1:0]  pass;
    logic        group;
    logic [1:0]  filter;
    logic [63:0] weights;
    logic        weights_known;
    int          sent;
    logic        alone;
  } read_t;

  typedef struct {
    logic [7:0] quad;
    logic [1:0] sample;
    int         sent;
    logic       alone;
  } debug_t;

  typedef struct {
    int          due;
    logic [1:0]  pass;
    logic [63:0] data;
    logic [3:0]  known;
    int          sent;
    logic        alone;
    logic [7:0]  quad;
  } result_t;

  typedef struct {
    logic [1:0] filter;
    int         state;
    int         reads_total;
    int         reads_sent;
    int         reads_granted;
    int         first_grant;
    int         last_grant;
    int         shown;
    logic       full_rate;
  } resolve_t;

  // resolve states
  localparam int RESOLVE_WAITING = 0;
  localparam int RESOLVE_QUEUED = 1;
  localparam int RESOLVE_ACTIVE = 2;
  localparam int RESOLVE_DONE = 3;
  localparam int RESOLVE_ABANDONED = 4;

  typedef struct packed {
    logic       active;
    logic [1:0] epoch;
    logic [8:0] boundary;
    logic       queued;
    logic [1:0] queued_epoch;
  } scoreboard_t;

  // run settings
  string test_name = "stream";
  real period_ns = 0.937;
  int unsigned seed = 1;
  int max_cycles = 200000;

  // outcome
  int errors = 0;
  int checks = 0;
  int results_checked = 0;
  int debug_checked = 0;

  // engine state
  int cycle = 0;
  int release_cycle = -1;
  logic judging = 1'b0;
  logic drive_reset = 1'b1;
  int reset_cycles_left = 0;
  logic reset_junk = 1'b0;
  logic in_reset = 1'b1;
  int resets_seen = 0;

  write_t writes[$];
  int write_queue[$];
  int write_outstanding[$];
  int write_credits = WRITE_CREDITS;

  read_t read_outstanding[$];
  int read_credits = READ_CREDITS;
  int last_read_grant = -100;
  logic [63:0] pending_group_data = '0;
  logic [3:0] pending_group_known = '0;

  debug_t debug_queue[$];
  debug_t debug_outstanding[$];

  result_t results[$];

  logic [4:0] cfg_queue_index[$];
  logic [15:0] cfg_queue_data[$];
  logic [15:0] weight_value[20];
  logic weight_known[20];
  int last_cfg_cycle = -100;

  resolve_t resolves[$];
  int commands_accepted = 0;
  int active_resolve = -1;
  int queued_resolve = -1;
  int uncredited_by_epoch[int];
  logic reads_paused = 1'b0;

  // memory model, in grant order and four cycles late for debug reads
  logic [63:0] memory_now[4][256];
  logic memory_now_known[4][256];
  logic [63:0] memory_late[4][256];
  logic memory_late_known[4][256];
  int late_cycle[$];
  int late_write[$];
  int quad_writes[256][$];

  // histories, indexed by cycle modulo HISTORY
  scoreboard_t sb_history[HISTORY];
  logic reset_history[HISTORY];
  int write_sent_history[HISTORY];
  int read_sent_history[HISTORY];
  logic debug_sent_history[HISTORY];
  int grant_history[HISTORY];

  // arbiter model state
  int model_writes[$];
  int model_write_entry[$];
  int model_reads[$];
  int model_read_entry[$];
  int model_debug_entry[$];
  int model_write_wait = 0;
  int model_read_head = 0;
  logic model_read_displaced = 1'b0;
  int max_write_wait = 0;
  int max_read_wait = 0;
  int max_debug_wait = 0;

  // figures
  int latency_debug_min = 1000;
  int latency_debug_max = -1;
  int latency_read_min = 1000;
  int latency_read_max = -1;

  // Reporting

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void info(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  function automatic int slot(input int at);
    return ((at % HISTORY) + HISTORY) % HISTORY;
  endfunction

  // Clock

  // Split the period on a whole picosecond, so that it is kept exactly
  initial begin
    real high_ns;
    clk = 1'b0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #((period_ns - high_ns) * 1ns);
      clk = 1'b1;
      #(high_ns * 1ns);
      clk = 1'b0;
    end
  end

  // Model functions

  // A write of the active epoch passes a queued resolve, or the drain before the active
  // resolve would wait for it for ever. This is the rule that the ordering model proves.
  function automatic logic write_held(input write_t write, input scoreboard_t sb);
    return sb.active && write.epoch[1:0] != sb.epoch
        && ({1'b0, write.quad} >= sb.boundary || (sb.queued && write.epoch[1:0] != sb.queued_epoch));
  endfunction

  function automatic logic [63:0] weights_for(input logic [1:0] filter, input logic [1:0] pass);
    logic [63:0] weights;
    for (int s = 0; s < 4; s++) begin
      case (filter)
        FILTER_PROGRAMMED: weights[16*s +: 16] = weight_value[16 + s];
        FILTER_CUSTOM: weights[16*s +: 16] = weight_value[4 * pass + s];
        default: weights[16*s +: 16] = WEIGHT_BOX;
      endcase
    end
    return weights;
  endfunction

  function automatic logic weights_known_for(input logic [1:0] filter, input logic [1:0] pass);
    logic known = 1'b1;
    for (int s = 0; s < 4; s++) begin
      if (filter == FILTER_PROGRAMMED) begin
        known &= weight_known[16 + s];
      end else if (filter == FILTER_CUSTOM) begin
        known &= weight_known[4 * pass + s];
      end
    end
    return known;
  endfunction

  function automatic logic idle_partition();
    return write_outstanding.size() == 0 && read_outstanding.size() == 0
        && debug_outstanding.size() == 0 && results.size() == 0;
  endfunction

  // Observe outputs of one cycle

  function automatic void observe(input int at);
    logic reset_now;
    logic reset_before;

    reset_now = reset_history[slot(at)] == 1'b0;
    reset_before = reset_history[slot(at - 1)] == 1'b0;

    // start judging once a reset has acted
    if (!judging) begin
      if (reset_before) begin
        judging = 1'b1;
        info("reset has acted, checking outputs");
      end else begin
        grant_history[slot(at - 1)] = GRANT_NONE;
        return;
      end
    end

    // check that nothing is accepted or returned while reset holds the partition
    if (reset_before) begin
      if (wr_credit !== 1'b0 || rq_credit !== 1'b0 || res_valid !== 1'b0 || dbg_rsp_valid !== 1'b0) begin
        fail($sformatf("output pulse during reset (wr_credit %b rq_credit %b res_valid %b dbg_rsp_valid %b)",
                       wr_credit, rq_credit, res_valid, dbg_rsp_valid));
      end
      grant_history[slot(at - 1)] = GRANT_NONE;
      return;
    end

    grant_history[slot(at - 1)] = GRANT_NONE;
    apply_late_writes(at);
    observe_write_credit(at, reset_now);
    observe_read_credit(at);
    observe_debug(at);
    observe_result(at);

    // abandon everything inside the partition at the first reset cycle
    if (reset_now) begin
      abandon(at);
    end
  endfunction

  function automatic void observe_write_credit(input int at, input logic reset_now);
    int index;
    write_t write;
    scoreboard_t copy;

    if (wr_credit === 1'b0) begin
      return;
    end
    checks++;
    if (wr_credit !== 1'b1) begin
      fail("wr_credit unknown");
      return;
    end
    if (write_outstanding.size() == 0) begin
      fail("wr_credit with no write outstanding");
      return;
    end

    index = write_outstanding.pop_front();
    write = writes[index];
    if (write.sent == release_cycle) begin
      info($sformatf("write sent in the first cycle after reset credited %0d cycles later", at - write.sent));
    end
    write_credits++;
    uncredited_by_epoch[write.epoch]--;
    grant_history[slot(at - 1)] = GRANT_WRITE;

    // the check in the grant cycle uses the copy taken one cycle before
    copy = sb_history[slot(at - 2)];
    if (write_held(write, copy)) begin
      fail($sformatf("write %0d to quad %0d (epoch %0d) granted while held (sb active %b epoch %0d boundary %0d queued %b epoch %0d)",
                     index, write.quad, write.epoch[1:0], copy.active, copy.epoch, copy.boundary, copy.queued,
                     copy.queued_epoch));
    end

    // a write in RQ while reset is asserted may or may not reach the macros
    writes[index].state = reset_now ? WRITE_UNCERTAIN : WRITE_GRANTED;
    for (int s = 0; s < 4; s++) begin
      if (write.mask[s]) begin
        memory_now[s][write.quad] = write.data[64*s +: 64];
        memory_now_known[s][write.quad] = !reset_now;
      end
    end
    late_cycle.push_back(at);
    late_write.push_back(index);
  endfunction

  function automatic void apply_late_writes(input int at);
    write_t write;

    while (late_cycle.size() > 0 && late_cycle[0] <= at - DEBUG_DELAY - 1) begin
      void'(late_cycle.pop_front());
      write = writes[late_write.pop_front()];
      for (int s = 0; s < 4; s++) begin
        if (write.mask[s]) begin
          memory_late[s][write.quad] = write.data[64*s +: 64];
          memory_late_known[s][write.quad] = write.state == WRITE_GRANTED;
        end
      end
    end
  endfunction

  function automatic void check_read_order(input read_t read);
    write_t write;

    if (read.resolve < 0) begin
      return;
    end
    foreach (quad_writes[read.quad][i]) begin
      write = writes[quad_writes[read.quad][i]];
      if ((write.state == WRITE_GRANTED || write.state == WRITE_UNCERTAIN) && write.epoch > read.resolve) begin
        fail($sformatf("resolve %0d read of quad %0d granted after write %0d of later epoch %0d",
                       read.resolve, read.quad, quad_writes[read.quad][i], write.epoch));
      end
      if ((write.state == WRITE_WAITING || write.state == WRITE_SENT) && write.epoch <= read.resolve) begin
        fail($sformatf("bench: resolve %0d read quad %0d before write %0d of epoch %0d",
                       read.resolve, read.quad, quad_writes[read.quad][i], write.epoch));
      end
    end
  endfunction

  function automatic void observe_read_credit(input int at);
    read_t read;
    result_t result;
    logic [255:0] samples;
    logic known;
    logic [63:0] pixel;

    if (rq_credit === 1'b0) begin
      return;
    end
    checks++;
    if (rq_credit !== 1'b1) begin
      fail("rq_credit unknown");
      return;
    end
    if (read_outstanding.size() == 0) begin
      fail("rq_credit with no read outstanding");
      return;
    end
    if (grant_history[slot(at - 1)] != GRANT_NONE) begin
      fail("wr_credit and rq_credit in one cycle");
    end

    read = read_outstanding.pop_front();
    read_credits++;
    grant_history[slot(at - 1)] = GRANT_READ;
    last_read_grant = at;
    check_read_order(read);

    // count the read for its resolve
    if (read.resolve >= 0) begin
      if (resolves[read.resolve].reads_granted == 0) begin
        resolves[read.resolve].first_grant = at;
      end
      resolves[read.resolve].reads_granted++;
      resolves[read.resolve].last_grant = at;
    end

    // take the samples as the macros hold them for this read
    known = read.weights_known;
    for (int s = 0; s < 4; s++) begin
      samples[64*s +: 64] = memory_now[s][read.quad];
      known &= memory_now_known[s][read.quad];
    end
    pixel = resolve_pixel(samples, read.weights);

    // pair the groups with two lanes, channels 2g and 2g+1 coming from the read of group g
    if (GROUPS == 2 && read.group == 1'b0) begin
      pending_group_data = pixel;
      pending_group_known = {2'b00, known, known};
      return;
    end
    result.due = at + RESULT_DELAY;
    result.pass = read.pass;
    result.data = pixel;
    result.known = {4{known}};
    if (GROUPS == 2) begin
      result.data[31:0] = pending_group_data[31:0];
      result.known[1:0] = pending_group_known[1:0];
    end
    result.sent = read.sent;
    result.alone = read.alone;
    result.quad = read.quad;
    results.push_back(result);
  endfunction

  function automatic void observe_debug(input int at);
    debug_t request;
    logic [63:0] expected;

    if (dbg_rsp_valid === 1'b0) begin
      return;
    end
    checks++;
    if (dbg_rsp_valid !== 1'b1) begin
      fail("dbg_rsp_valid unknown");
      return;
    end
    if (debug_outstanding.size() == 0) begin
      fail("dbg_rsp_valid with no debug read outstanding");
      return;
    end
    request = debug_outstanding.pop_front();
    if (request.sent == release_cycle) begin
      info($sformatf("debug read sent in the first cycle after reset answered %0d cycles later", at - request.sent));
    end

    // the debug read was in RQ four cycles ago, a slot no credit may share
    if (grant_history[slot(at - DEBUG_DELAY - 1)] != GRANT_NONE) begin
      fail("debug read in RQ in the cycle of a credited request");
    end
    grant_history[slot(at - DEBUG_DELAY - 1)] = GRANT_DEBUG;
    if (at - request.sent < DEBUG_DELAY + 2) begin
      fail($sformatf("debug response %0d cycles after the request", at - request.sent));
    end

    // record the latency of debug reads into an idle partition
    if (request.alone) begin
      latency_debug_min = (at - request.sent - 2 < latency_debug_min) ? at - request.sent - 2 : latency_debug_min;
      latency_debug_max = (at - request.sent - 2 > latency_debug_max) ? at - request.sent - 2 : latency_debug_max;
    end

    if (memory_late_known[request.sample][request.quad]) begin
      expected = memory_late[request.sample][request.quad];
      debug_checked++;
      if (dbg_rsp_data !== expected) begin
        fail($sformatf("debug read quad %0d sample %0d: got %h, expected %h", request.quad, request.sample,
                       dbg_rsp_data, expected));
      end
    end
  endfunction

  function automatic void observe_result(input int at);
    result_t result;

    if (results.size() > 0 && results[0].due < at) begin
      fail($sformatf("result of quad %0d due in cycle %0d did not come", results[0].quad, results[0].due));
      void'(results.pop_front());
    end
    if (res_valid === 1'b0) begin
      return;
    end
    checks++;
    if (res_valid !== 1'b1) begin
      fail("res_valid unknown");
      return;
    end
    if (results.size() == 0) begin
      fail("res_valid with no result expected");
      return;
    end
    result = results.pop_front();
    if (result.sent == release_cycle) begin
      info($sformatf("resolve read sent in the first cycle after reset resolved %0d cycles later", at - result.sent));
    end
    if (result.due != at) begin
      fail($sformatf("result of quad %0d in cycle %0d, expected in cycle %0d", result.quad, at, result.due));
    end
    if (result.alone) begin
      latency_read_min = (at - result.sent - 8 < latency_read_min) ? at - result.sent - 8 : latency_read_min;
      latency_read_max = (at - result.sent - 8 > latency_read_max) ? at - result.sent - 8 : latency_read_max;
    end
    if (res_pass !== result.pass) begin
      fail($sformatf("result of quad %0d: res_pass %0d, expected %0d", result.quad, res_pass, result.pass));
    end
    for (int c = 0; c < 4; c++) begin
      if (result.known[c] && res_data[16*c +: 16] !== result.data[16*c +: 16]) begin
        fail($sformatf("result of quad %0d channel %0d: got %h, expected %h", result.quad, c,
                       res_data[16*c +: 16], result.data[16*c +: 16]));
      end
    end
    if (result.known != 4'b0000) begin
      results_checked++;
    end
  endfunction

  // Drop what the partition held when reset was asserted
  function automatic void abandon(input int at);
    resets_seen++;
    info($sformatf("reset asserted: abandoning %0d writes, %0d reads, %0d debug reads, %0d results",
                   write_outstanding.size(), read_outstanding.size(), debug_outstanding.size(), results.size()));
    foreach (write_outstanding[i]) begin
      writes[write_outstanding[i]].state = WRITE_ABANDONED;
      uncredited_by_epoch[writes[write_outstanding[i]].epoch]--;
    end
    foreach (write_queue[i]) begin
      writes[write_queue[i]].state = WRITE_ABANDONED;
      uncredited_by_epoch[writes[write_queue[i]].epoch]--;
    end
    write_outstanding.delete();
    write_queue.delete();
    read_outstanding.delete();
    debug_outstanding.delete();
    debug_queue.delete();
    results.delete();
    cfg_queue_index.delete();
    cfg_queue_data.delete();
    write_credits = WRITE_CREDITS;
    read_credits = READ_CREDITS;

    // the top's scoreboard and command unit restart empty
    foreach (resolves[i]) begin
      if (resolves[i].state != RESOLVE_DONE) begin
        resolves[i].state = RESOLVE_ABANDONED;
      end
    end
    active_resolve = -1;
    queued_resolve = -1;

    // the reset clears every weight register to zero
    foreach (weight_known[i]) begin
      weight_value[i] = '0;
      weight_known[i] = 1'b1;
    end
  endfunction

  // Arbiter model, run five cycles behind so that debug grants are known

  function automatic void model_arbiter(input int at);
    int expected;
    int observed;
    logic write_ready;
    logic read_ready;
    logic debug_ready;
    int debug_age;
    int head;
    logic near_reset;

    // admit the requests sent in the cycle before
    if (reset_history[slot(at - 1)] == 1'b1) begin
      if (write_sent_history[slot(at - 1)] >= 0) begin
        model_writes.push_back(write_sent_history[slot(at - 1)]);
        model_write_entry.push_back(at);
      end
      if (read_sent_history[slot(at - 1)] >= 0) begin
        model_reads.push_back(read_sent_history[slot(at - 1)]);
        model_read_entry.push_back(at);
      end
      if (debug_sent_history[slot(at - 1)]) begin
        model_debug_entry.push_back(at);
      end
    end

    // clear the queues in a reset cycle, which grants nothing visible
    if (reset_history[slot(at)] == 1'b0) begin
      model_writes.delete();
      model_write_entry.delete();
      model_reads.delete();
      model_read_entry.delete();
      model_debug_entry.delete();
      model_write_wait = 0;
      model_read_displaced = 1'b0;
      return;
    end

    write_ready = model_writes.size() > 0 && model_write_entry[0] <= at
               && !write_held(writes[model_writes[0]], sb_history[slot(at - 1)]);
    read_ready = model_reads.size() > 0 && model_read_entry[0] <= at;
    debug_ready = model_debug_entry.size() > 0 && model_debug_entry[0] <= at;
    debug_age = debug_ready ? at - model_debug_entry[0] : 0;
    if (read_ready && model_read_head < model_read_entry[0]) begin
      model_read_head = model_read_entry[0];
    end

    // pick by fixed priority
    if (write_ready && model_write_wait >= 1) begin
      expected = GRANT_WRITE;
    end else if (debug_ready && debug_age >= 16) begin
      expected = GRANT_DEBUG;
    end else if (read_ready && model_read_displaced) begin
      expected = GRANT_READ;
    end else if (write_ready) begin
      expected = GRANT_WRITE;
    end else if (read_ready) begin
      expected = GRANT_READ;
    end else if (debug_ready) begin
      expected = GRANT_DEBUG;
    end else begin
      expected = GRANT_NONE;
    end

    // a reset up to five cycles later can swallow the evidence of this grant
    observed = grant_history[slot(at)];
    near_reset = 1'b0;
    for (int i = 1; i <= DEBUG_DELAY + 1; i++) begin
      near_reset |= reset_history[slot(at + i)] == 1'b0;
    end
    checks++;
    if (observed != expected && !near_reset) begin
      fail($sformatf("arbiter in cycle %0d granted %s, expected %s (write ready %b waited %0d, read ready %b displaced %b, debug ready %b age %0d)",
                     at, grant_name(observed), grant_name(expected), write_ready, model_write_wait, read_ready,
                     model_read_displaced, debug_ready, debug_age));
    end

    // follow what the partition did, so one miss is reported once
    if (observed == GRANT_WRITE && model_writes.size() > 0) begin
      if (model_write_wait > max_write_wait) begin
        max_write_wait = model_write_wait;
      end
      if (model_write_wait > 1) begin
        fail($sformatf("released write waited %0d cycles", model_write_wait));
      end
      void'(model_writes.pop_front());
      void'(model_write_entry.pop_front());
      model_write_wait = 0;
    end else if (write_ready) begin
      model_write_wait++;
    end

    if (observed == GRANT_READ && model_reads.size() > 0) begin
      if (at - model_read_head > max_read_wait) begin
        max_read_wait = at - model_read_head;
      end
      if (at - model_read_head > 3) begin
        fail($sformatf("resolve read waited %0d cycles", at - model_read_head));
      end
      void'(model_reads.pop_front());
      void'(model_read_entry.pop_front());
      model_read_head = at + 1;
      model_read_displaced = 1'b0;
    end else begin
      model_read_displaced = read_ready;
    end

    if (observed == GRANT_DEBUG && model_debug_entry.size() > 0) begin
      head = model_debug_entry.pop_front();
      if (at - head > max_debug_wait) begin
        max_debug_wait = at - head;
      end
      if (at - head > 18) begin
        fail($sformatf("debug read waited %0d cycles", at - head));
      end
    end
  endfunction

  function automatic string grant_name(input int grant);
    case (grant)
      GRANT_WRITE: return "write";
      GRANT_READ: return "resolve read";
      GRANT_DEBUG: return "debug read";
      default: return "nothing";
    endcase
  endfunction

  // Scoreboard and resolve progress, as the top keeps them

  function automatic void update_resolves(input int at);
    if (active_resolve >= 0) begin
      if (resolves[active_resolve].reads_granted == resolves[active_resolve].reads_total) begin
        resolves[active_resolve].state = RESOLVE_DONE;
        check_rate(active_resolve);
        active_resolve = queued_resolve;
        queued_resolve = -1;
        if (active_resolve >= 0) begin
          resolves[active_resolve].state = RESOLVE_ACTIVE;
        end
      end
    end

    // take commands in order, one active and one queued
    for (int i = 0; i < resolves.size(); i++) begin
      if (resolves[i].state == RESOLVE_WAITING) begin
        if (active_resolve < 0) begin
          active_resolve = i;
          resolves[i].state = RESOLVE_ACTIVE;
        end else if (queued_resolve < 0) begin
          queued_resolve = i;
          resolves[i].state = RESOLVE_QUEUED;
        end
      end
    end
  endfunction

  function automatic void check_rate(input int index);
    int span;

    span = resolves[index].last_grant - resolves[index].first_grant + 1;
    info($sformatf("resolve %0d (filter %0d) done: %0d reads granted in %0d cycles", index, resolves[index].filter,
                   resolves[index].reads_total, span));
    if (resolves[index].full_rate && span != resolves[index].reads_total) begin
      fail($sformatf("resolve %0d: %0d reads took %0d cycles with no competing traffic", index,
                     resolves[index].reads_total, span));
    end
  endfunction

  function automatic scoreboard_t scoreboard();
    scoreboard_t sb;
    int per_quad;

    sb = '0;
    if (active_resolve >= 0) begin
      per_quad = resolves[active_resolve].reads_total / 256;
      sb.active = 1'b1;
      sb.epoch = 2'(active_resolve);
      sb.boundary = 9'(resolves[active_resolve].reads_granted / per_quad);
    end
    if (queued_resolve >= 0) begin
      sb.queued = 1'b1;
      sb.queued_epoch = 2'(queued_resolve);
    end
    return sb;
  endfunction

  // Drive the inputs of the next cycle

  task automatic drive(input int at);
    scoreboard_t sb;
    logic alone;
    int index;
    int per_quad;
    int passes;
    int rest;
    read_t read;
    debug_t request;

    // drive reset
    if (reset_cycles_left > 0) begin
      reset_cycles_left--;
      drive_reset = 1'b1;
    end else begin
      if (drive_reset) begin
        release_cycle = at;
      end
      drive_reset = 1'b0;
    end
    rst_n <= !drive_reset;
    reset_history[slot(at)] = !drive_reset;
    in_reset = drive_reset;
    write_sent_history[slot(at)] = -1;
    read_sent_history[slot(at)] = -1;
    debug_sent_history[slot(at)] = 1'b0;

    wr_valid <= 1'b0;
    rq_valid <= 1'b0;
    cfg_valid <= 1'b0;
    dbg_req_valid <= 1'b0;

    // offer requests that the partition must ignore in reset
    if (drive_reset) begin
      sb_history[slot(at)] = '0;
      {sb_active, sb_epoch, sb_boundary, sb_queued, sb_queued_epoch} <= '0;
      if (reset_junk) begin
        wr_valid <= 1'b1;
        wr_quad <= 8'($urandom);
        wr_mask <= 4'hF;
        wr_epoch <= 2'($urandom);
        wr_data <= {8{$urandom}};
        rq_valid <= 1'b1;
        rq_quad <= 8'($urandom);
        rq_pass <= 2'd0;
        rq_group <= 1'b0;
        rq_filter <= FILTER_BOX;
        dbg_req_valid <= 1'b1;
        dbg_req_quad <= 8'($urandom);
        dbg_req_sample <= 2'($urandom);
      end
      return;
    end

    update_resolves(at);
    sb = scoreboard();
    sb_history[slot(at)] = sb;
    {sb_active, sb_epoch, sb_boundary, sb_queued, sb_queued_epoch} <= sb;
    if (active_resolve >= 0 && resolves[active_resolve].shown < 0) begin
      resolves[active_resolve].shown = at;
    end
    if (queued_resolve >= 0 && resolves[queued_resolve].shown < 0) begin
      resolves[queued_resolve].shown = at;
    end

    alone = idle_partition();

    // send a weight write only with no resolve pending and the last read past the lanes' input
    if (cfg_queue_index.size() > 0 && active_resolve < 0 && queued_resolve < 0
        && read_outstanding.size() == 0 && at - last_read_grant >= 4) begin
      cfg_valid <= 1'b1;
      cfg_index <= cfg_queue_index[0];
      cfg_data <= cfg_queue_data[0];
      if (cfg_queue_index[0] < 20) begin
        weight_value[cfg_queue_index[0]] = cfg_queue_data[0];
        weight_known[cfg_queue_index[0]] = 1'b1;
      end
      void'(cfg_queue_index.pop_front());
      void'(cfg_queue_data.pop_front());
      last_cfg_cycle = at;
    end

    // send a sample write once the command that opened its epoch shows in the copies
    if (write_queue.size() > 0 && write_credits > 0) begin
      index = write_queue[0];
      if (epoch_shown(writes[index].epoch, at)) begin
        void'(write_queue.pop_front());
        writes[index].sent = at;
        writes[index].state = WRITE_SENT;
        write_outstanding.push_back(index);
        write_credits--;
        write_sent_history[slot(at)] = index;
        wr_valid <= 1'b1;
        wr_quad <= writes[index].quad;
        wr_mask <= writes[index].mask;
        wr_epoch <= 2'(writes[index].epoch);
        wr_data <= writes[index].data;
      end else begin
        wr_quad <= 8'($urandom);
        wr_data <= {8{$urandom}};
      end
    end else begin
      wr_quad <= 8'($urandom);
      wr_data <= {8{$urandom}};
    end

    // send a resolve read after every write of its epoch or earlier has been granted
    if (active_resolve >= 0 && read_credits > 0 && at - last_cfg_cycle >= 1 && !reads_paused
        && resolves[active_resolve].reads_sent < resolves[active_resolve].reads_total
        && drained(active_resolve)) begin
      passes = (resolves[active_resolve].filter == FILTER_CUSTOM) ? 4 : 1;
      per_quad = passes * GROUPS;
      index = resolves[active_resolve].reads_sent;
      rest = index % per_quad;
      read.resolve = active_resolve;
      read.quad = 8'(index / per_quad);
      read.pass = 2'(rest / GROUPS);
      read.group = 1'(rest % GROUPS);
      read.filter = resolves[active_resolve].filter;
      read.weights = weights_for(read.filter, read.pass);
      read.weights_known = weights_known_for(read.filter, read.pass);
      read.sent = at;
      read.alone = alone || (GROUPS == 2 && read.group == 1'b1 && read_outstanding.size() == 1
                             && read_outstanding[0].sent == at - 1 && read_outstanding[0].alone
                             && write_outstanding.size() == 0 && debug_outstanding.size() == 0);
      resolves[active_resolve].reads_sent++;
      read_outstanding.push_back(read);
      read_credits--;
      read_sent_history[slot(at)] = 1;
      rq_valid <= 1'b1;
      rq_quad <= read.quad;
      rq_pass <= read.pass;
      rq_group <= read.group;
      rq_filter <= read.filter;
    end

    // send a debug read, one at a time
    if (debug_queue.size() > 0 && debug_outstanding.size() == 0) begin
      request = debug_queue.pop_front();
      request.sent = at;
      request.alone = alone;
      debug_outstanding.push_back(request);
      debug_sent_history[slot(at)] = 1'b1;
      dbg_req_valid <= 1'b1;
      dbg_req_quad <= request.quad;
      dbg_req_sample <= request.sample;
    end
  endtask

  function automatic logic epoch_shown(input int epoch, input int at);
    if (epoch == 0) begin
      return 1'b1;
    end
    return resolves[epoch - 1].state == RESOLVE_ABANDONED
        || (resolves[epoch - 1].shown >= 0 && resolves[epoch - 1].shown < at);
  endfunction

  function automatic logic drained(input int index);
    foreach (uncredited_by_epoch[epoch]) begin
      if (epoch <= index && uncredited_by_epoch[epoch] > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // One engine step per clock edge
  always @(posedge clk) begin
    observe(cycle);
    if (judging && cycle >= 5) begin
      model_arbiter(cycle - 5);
    end
    cycle++;
    drive(cycle);
    if (cycle >= max_cycles) begin
      fail("watchdog: the run did not finish");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Test actions, called between edges

  task automatic reset_partition(input int length, input logic junk);
    int resets_before = resets_seen;
    @(negedge clk);
    reset_junk = junk;
    reset_cycles_left = length;
    while (resets_seen == resets_before) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_reset_done();
    while (in_reset || reset_cycles_left > 0) begin
      @(negedge clk);
    end
  endtask

  task automatic write_sample(input logic [7:0] quad, input logic [3:0] mask, input logic [255:0] data);
    write_t write;
    write.quad = quad;
    write.mask = mask;
    write.data = data;
    write.epoch = commands_accepted;
    write.sent = -1;
    write.state = WRITE_WAITING;
    writes.push_back(write);
    write_queue.push_back(writes.size() - 1);
    quad_writes[quad].push_back(writes.size() - 1);
    if (!uncredited_by_epoch.exists(write.epoch)) begin
      uncredited_by_epoch[write.epoch] = 0;
    end
    uncredited_by_epoch[write.epoch]++;
  endtask

  task automatic write_weight(input int index, input logic [15:0] value);
    cfg_queue_index.push_back(5'(index));
    cfg_queue_data.push_back(value);
  endtask

  task automatic debug_read(input logic [7:0] quad, input logic [1:0] sample);
    debug_t request;
    request.quad = quad;
    request.sample = sample;
    request.sent = -1;
    request.alone = 1'b0;
    debug_queue.push_back(request);
  endtask

  // Accept a resolve command, waiting while both places are taken
  task automatic command(input logic [1:0] filter, input logic full_rate);
    resolve_t resolve;
    while (active_resolve >= 0 && queued_resolve >= 0) begin
      @(negedge clk);
    end
    resolve.filter = filter;
    resolve.state = RESOLVE_WAITING;
    resolve.reads_total = 256 * GROUPS * ((filter == FILTER_CUSTOM) ? 4 : 1);
    resolve.reads_sent = 0;
    resolve.reads_granted = 0;
    resolve.first_grant = -1;
    resolve.last_grant = -1;
    resolve.shown = -1;
    resolve.full_rate = full_rate;
    resolves.push_back(resolve);
    commands_accepted++;
    info($sformatf("command %0d accepted, filter %0d", resolves.size() - 1, filter));
    @(negedge clk);
  endtask

  function automatic logic all_done();
    foreach (resolves[i]) begin
      if (resolves[i].state < RESOLVE_DONE) begin
        return 1'b0;
      end
    end
    return write_queue.size() == 0 && write_outstanding.size() == 0 && read_outstanding.size() == 0
        && debug_queue.size() == 0 && debug_outstanding.size() == 0 && results.size() == 0
        && cfg_queue_index.size() == 0;
  endfunction

  task automatic wait_idle(input int limit);
    int start = cycle;
    while (!all_done()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("watchdog: not idle after %0d cycles", limit));
        $display("BENCH FAIL");
        $finish;
      end
    end
    repeat (8) @(negedge clk);
  endtask

  task automatic wait_boundary(input int resolve, input int quads);
    while (resolves[resolve].state < RESOLVE_ACTIVE
           || (resolves[resolve].state == RESOLVE_ACTIVE
               && resolves[resolve].reads_granted < quads * resolves[resolve].reads_total / 256)) begin
      @(negedge clk);
    end
  endtask

  function automatic int current_boundary();
    scoreboard_t sb;
    sb = scoreboard();
    return sb.active ? int'(sb.boundary) : 256;
  endfunction

  // Stimulus data

  function automatic logic [15:0] random_finite();
    logic [15:0] value;
    value = 16'($urandom);
    value[14:10] = 5'($urandom_range(0, 29));
    return value;
  endfunction

  function automatic logic [255:0] random_samples();
    logic [255:0] data;
    for (int i = 0; i < 16; i++) begin
      data[16*i +: 16] = random_finite();
    end
    return data;
  endfunction

  localparam int SPECIAL_COUNT = 24;
  logic [15:0] special_values[SPECIAL_COUNT] = '{
    16'h0000, 16'h8000, 16'h7C00, 16'hFC00, 16'h7E00, 16'h7C01, 16'hFE00, 16'h7FFF,
    16'h0001, 16'h8001, 16'h03FF, 16'h83FF, 16'h0400, 16'h8400, 16'h7BFF, 16'hFBFF,
    16'h3C00, 16'hBC00, 16'h3800, 16'h6800, 16'h3C01, 16'h0200, 16'h7800, 16'hF800
  };

  function automatic logic [255:0] special_samples();
    logic [255:0] data;
    for (int i = 0; i < 16; i++) begin
      data[16*i +: 16] = ($urandom_range(0, 3) == 0) ? random_finite() : special_values[$urandom_range(0, SPECIAL_COUNT - 1)];
    end
    return data;
  endfunction

  // Every channel 1.0 but sample s, which holds value
  function automatic logic [255:0] one_special(input int sample, input logic [15:0] value);
    logic [255:0] data;
    for (int s = 0; s < 4; s++) begin
      data[64*s +: 64] = {4{(s == sample) ? value : 16'h3C00}};
    end
    return data;
  endfunction

  // Four samples of one channel, sample s at [16s+15:16s]
  function automatic logic [255:0] channel_case(input logic [63:0] red, input logic [63:0] green,
                                                input logic [63:0] blue, input logic [63:0] alpha);
    logic [255:0] data;
    for (int s = 0; s < 4; s++) begin
      data[64*s +: 64] = {alpha[16*s +: 16], blue[16*s +: 16], green[16*s +: 16], red[16*s +: 16]};
    end
    return data;
  endfunction

  task automatic fill_memory(input logic special);
    info("writing all 256 quads");
    for (int q = 0; q < 256; q++) begin
      write_sample(8'(q), 4'hF, special ? special_samples() : random_samples());
    end
    wait_idle(5000);
  endtask

  task automatic program_weights(input logic [15:0] programmed[4], input logic special);
    logic [15:0] value;
    for (int s = 0; s < 4; s++) begin
      write_weight(16 + s, programmed[s]);
    end
    for (int i = 0; i < 16; i++) begin
      value = special ? (($urandom_range(0, 3) == 0) ? 16'h0000 : 16'($urandom)) : 16'($urandom_range(0, 16'h2000)) - 16'h0800;
      write_weight(i, value);
    end
    wait_idle(1000);
  endtask

  // Measure RQ to LI at the ports with debug and resolve reads into an idle partition
  task automatic measure_latency();
    for (int i = 0; i < 4; i++) begin
      debug_read(8'($urandom), 2'(i));
      wait_idle(200);
    end
  endtask

  // Tests

  task automatic test_stream();
    logic [15:0] programmed[4] = '{16'h1800, 16'h0800, 16'h1400, 16'h0C00};

    program_weights(programmed, 1'b0);
    fill_memory(1'b0);
    measure_latency();

    // three resolves back to back, the second and third queued
    command(FILTER_BOX, 1'b1);
    wait_boundary(0, 1);
    command(FILTER_PROGRAMMED, 1'b1);
    wait_boundary(1, 1);
    command(FILTER_CUSTOM, 1'b1);
    wait_idle(20000);

    // new data with partial masks, then box and programmed again
    info("rewriting with partial masks");
    for (int q = 0; q < 256; q++) begin
      write_sample(8'(q), 4'($urandom), random_samples());
    end
    command(FILTER_BOX, 1'b0);
    command(FILTER_PROGRAMMED, 1'b1);
    wait_idle(20000);
    measure_latency();
  endtask

  // Writes of the next epoch, alternating between released and held quads, with debug reads
  task automatic contend(input int count);
    int boundary;
    logic [7:0] quad;
    logic held_turn = 1'b0;

    for (int i = 0; i < count; i++) begin
      while (write_queue.size() > 2) begin
        @(negedge clk);
      end
      boundary = current_boundary();
      if ((held_turn || boundary == 0) && boundary < 250) begin
        quad = 8'(boundary + $urandom_range(1, 5));
      end else begin
        quad = 8'($urandom_range(0, (boundary > 0) ? boundary - 1 : 0));
      end
      held_turn = !held_turn;
      write_sample(quad, ($urandom_range(0, 7) == 0) ? 4'h0 : 4'($urandom_range(1, 15)), random_samples());
      if (debug_queue.size() == 0) begin
        debug_read(8'($urandom), 2'($urandom));
      end
      @(negedge clk);
    end
  endtask

  task automatic test_contention();
    logic [15:0] programmed[4] = '{16'h1000, 16'h2000, 16'h0800, 16'hF800};

    program_weights(programmed, 1'b0);
    fill_memory(1'b0);

    // resolve 0 with next-epoch writes, then a queued resolve whose writes are held
    command(FILTER_BOX, 1'b0);
    contend(120);
    command(FILTER_PROGRAMMED, 1'b0);
    contend(60);
    wait_boundary(1, 1);
    contend(150);
    command(FILTER_CUSTOM, 1'b0);
    contend(40);
    wait_boundary(2, 1);
    contend(300);

    // two writes to one sample keep stream order
    write_sample(8'd200, 4'h1, random_samples());
    write_sample(8'd200, 4'h1, random_samples());
    command(FILTER_BOX, 1'b0);
    for (int i = 0; i < 40; i++) begin
      debug_read(8'($urandom), 2'($urandom));
      while (debug_queue.size() > 0) begin
        @(negedge clk);
      end
    end
    wait_idle(40000);

    // A read that reaches an empty queue after a pause is new, so a released write that
    // arrives with it is granted first.
    info("resolve reads paused, then a read and a released write together");
    command(FILTER_BOX, 1'b0);
    for (int i = 0; i < 4; i++) begin
      wait_boundary(resolves.size() - 1, 40 + 40 * i);
      reads_paused = 1'b1;
      repeat (6) @(negedge clk);
      write_sample(8'(i), 4'hF, random_samples());
      reads_paused = 1'b0;
      @(negedge clk);
    end
    wait_idle(5000);
    info($sformatf("largest waits: write %0d, resolve read %0d, debug read %0d cycles", max_write_wait,
                   max_read_wait, max_debug_wait));
    if (max_debug_wait < 16 || max_write_wait < 1 || max_read_wait < 1) begin
      fail("the traffic did not reach the arbiter's wait bounds");
    end
  endtask

  task automatic test_specials();
    logic [15:0] programmed[4] = '{16'h4000, 16'h0000, 16'hC000, 16'h7FFF};
    logic [15:0] ones[4] = '{16'h4000, 16'h4000, 16'h4000, 16'h4000};
    logic [15:0] tiny[4] = '{16'h0001, 16'hFFFF, 16'h0001, 16'h8000};

    program_weights(programmed, 1'b1);

    // directed quads: channel cases, sample s of a case at [16s+15:16s]
    write_sample(8'd0, 4'hF, channel_case(64'h3C00_3C00_3C00_7E00, 64'h3C00_3C00_3C00_7C00,
                                          64'h3C00_3C00_FC00_7C00, 64'h3C00_7C00_3C00_3C00));
    write_sample(8'd1, 4'hF, channel_case(64'h0200_03FF_0003_0001, 64'h8001_8001_8001_8001,
                                          64'h7BFF_7BFF_7BFF_7BFF, 64'hFBFF_FBFF_FBFF_FBFF));
    write_sample(8'd2, 4'hF, channel_case(64'h0000_0000_3C00_6800, 64'h0000_0000_4200_6800,
                                          64'h0000_0000_BC00_3C00, 64'h8000_8000_8000_8000));
    write_sample(8'd3, 4'hF, channel_case(64'h0000_0000_0000_8001, 64'h0000_0000_0000_0001,
                                          64'h3C01_3C01_3C01_3C01, 64'h7C00_7C00_7C00_FC00));
    write_sample(8'd4, 4'hF, channel_case(64'h7C00_3C00_3C00_3C00, 64'hFC00_3C00_3C00_3C00,
                                          64'h0400_83FF_0000_0001, 64'h7C01_3C00_FE00_3C00));

    // NaN payloads of one bit, and one infinity among ones, in each sample
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      for (int s = 0; s < 4; s++) begin
        write_sample(8'(5 + 4 * bit_index + s), 4'hF, one_special(s, 16'h7C00 | 16'(1 << bit_index)));
      end
    end
    for (int s = 0; s < 4; s++) begin
      write_sample(8'(45 + s), 4'hF, one_special(s, (s % 2 == 0) ? 16'h7C00 : 16'hFC00));
    end
    for (int q = 49; q < 256; q++) begin
      write_sample(8'(q), 4'hF, special_samples());
    end
    wait_idle(5000);

    // every filter over the same quads, then the programmed filter with other weights
    command(FILTER_BOX, 1'b0);
    command(FILTER_PROGRAMMED, 1'b0);
    command(FILTER_CUSTOM, 1'b0);
    wait_idle(20000);
    for (int s = 0; s < 4; s++) begin
      write_weight(16 + s, ones[s]);
    end
    command(FILTER_PROGRAMMED, 1'b0);
    wait_idle(20000);
    for (int s = 0; s < 4; s++) begin
      write_weight(16 + s, tiny[s]);
    end
    command(FILTER_PROGRAMMED, 1'b0);
    wait_idle(20000);

    // weights of one bit, so that an infinity times any of them stays infinite
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      for (int s = 0; s < 4; s++) begin
        write_weight(16 + s, 16'(1 << bit_index));
      end
      command(FILTER_PROGRAMMED, 1'b0);
      wait_idle(20000);
    end
  endtask

  task automatic test_reset();
    logic [15:0] programmed[4] = '{16'h1800, 16'h0800, 16'h1400, 16'h0C00};

    program_weights(programmed, 1'b0);
    fill_memory(1'b0);

    // reset in mid traffic, a write in the first cycle after
    command(FILTER_BOX, 1'b0);
    contend(40);
    info("reset during writes, reads and a debug read, then a write");
    reset_partition(4, 1'b1);
    write_sample(8'd9, 4'hF, random_samples());
    wait_reset_done();
    wait_idle(1000);

    // a resolve read in the first cycle after
    program_weights(programmed, 1'b0);
    command(FILTER_BOX, 1'b0);
    wait_boundary(resolves.size() - 1, 100);
    command(FILTER_PROGRAMMED, 1'b0);
    contend(30);
    info("reset with a queued resolve and held writes, then a resolve read");
    reset_partition(6, 1'b1);
    command(FILTER_BOX, 1'b0);
    wait_reset_done();
    wait_idle(5000);

    // a debug read in the first cycle after
    info("reset, then a debug read");
    reset_partition(5, 1'b1);
    debug_read(8'd9, 2'd2);
    wait_reset_done();
    wait_idle(1000);

    // a resolve read and a debug read together, then a held write
    info("reset, then a resolve read and a debug read together");
    command(FILTER_BOX, 1'b0);
    contend(20);
    reset_partition(4, 1'b0);
    command(FILTER_BOX, 1'b0);
    debug_read(8'd0, 2'd1);
    write_sample(8'd0, 4'h3, random_samples());
    wait_reset_done();
    wait_idle(5000);

    // weights cleared by the reset
    info("reset, then programmed and custom resolves with the cleared weights");
    reset_partition(4, 1'b1);
    command(FILTER_PROGRAMMED, 1'b0);
    command(FILTER_CUSTOM, 1'b0);
    wait_idle(5000);

    // weight writes in the first cycles after, then a programmed resolve
    info("reset, then weight writes");
    reset_partition(4, 1'b1);
    program_weights(programmed, 1'b0);
    command(FILTER_PROGRAMMED, 1'b0);
    wait_idle(5000);

    // every quad read once more, so the kept contents are checked
    for (int q = 0; q < 256; q++) begin
      debug_read(8'(q), 2'(q));
    end
    command(FILTER_BOX, 1'b0);
    wait_idle(20000);
    if (resets_seen != 6) begin
      fail($sformatf("%0d resets were seen, 6 applied", resets_seen));
    end
  endtask

  // Run

  initial begin
    // start values, since a gate-level run fills every variable at random
    rst_n = 1'b0;
    wr_valid = 1'b0;
    wr_quad = '0;
    wr_mask = '0;
    wr_epoch = '0;
    wr_data = '0;
    rq_valid = 1'b0;
    rq_quad = '0;
    rq_pass = '0;
    rq_group = 1'b0;
    rq_filter = '0;
    {sb_active, sb_epoch, sb_boundary, sb_queued, sb_queued_epoch} = '0;
    cfg_valid = 1'b0;
    cfg_index = '0;
    cfg_data = '0;
    dbg_req_valid = 1'b0;
    dbg_req_quad = '0;
    dbg_req_sample = '0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int s = 0; s < 4; s++) begin
      for (int q = 0; q < 256; q++) begin
        memory_now[s][q] = '0;
        memory_now_known[s][q] = 1'b0;
        memory_late[s][q] = '0;
        memory_late_known[s][q] = 1'b0;
      end
    end
    for (int i = 0; i < 20; i++) begin
      weight_value[i] = '0;
      weight_known[i] = 1'b0;
    end
    for (int i = 0; i < HISTORY; i++) begin
      sb_history[i] = '0;
      reset_history[i] = (i != 0);
      write_sent_history[i] = -1;
      read_sent_history[i] = -1;
      debug_sent_history[i] = 1'b0;
      grant_history[i] = GRANT_NONE;
    end

    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    info($sformatf("partition testbench, LANES %0d, test %s, seed %0d", LANES, test_name, seed));

    // reset from an unknown start
    reset_cycles_left = 8;
    wait_reset_done();

    case (test_name)
      "stream": test_stream();
      "contention": test_contention();
      "specials": test_specials();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // print figures and verdict
    if (test_name == "stream") begin
      info($sformatf("read latency at the ports: debug %0d to %0d, resolve %0d to %0d cycles", latency_debug_min,
                     latency_debug_max, latency_read_min, latency_read_max));
      if (latency_debug_max < 0 || latency_read_max < 0) begin
        fail("no read into an idle partition was measured");
      end else begin
        $display("FIGURE read_latency_cycles %0d",
                 (latency_debug_max > latency_read_max) ? latency_debug_max : latency_read_max);
        if (latency_debug_min != latency_debug_max || latency_read_min != latency_read_max
            || latency_debug_max != latency_read_max || latency_debug_max > 4) begin
          fail("read latency differs between reads or exceeds 4 cycles");
        end
      end
    end
    info($sformatf("%0d checks, %0d results and %0d debug reads compared with the model, %0d errors", checks,
                   results_checked, debug_checked, errors));
    if (results_checked == 0) begin
      fail("no result was compared");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
