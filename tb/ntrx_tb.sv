// Self-checking top-level testbench of the NVMe/TCP receive engine.
module ntrx_tb;
  import ntrx_ref_pkg::*;
  import ntrx_tb_pkg::*;

  // CLOCK AND RESETS
  logic         clk;
  logic         por_n;
  logic         rst_n;
  real          period_ns;

  // DUT PORTS
  logic         rx_tvalid;
  logic         rx_tready;
  logic [255:0] rx_tdata;
  logic [31:0]  rx_tkeep;
  logic         rx_tlast;
  logic [8:0]   rx_tuser;
  logic         host_awvalid;
  logic         host_awready;
  logic [3:0]   host_awid;
  logic [63:0]  host_awaddr;
  logic [7:0]   host_awlen;
  logic [2:0]   host_awsize;
  logic [1:0]   host_awburst;
  logic         host_wvalid;
  logic         host_wready;
  logic [255:0] host_wdata;
  logic [31:0]  host_wstrb;
  logic         host_wlast;
  logic         host_bvalid;
  logic         host_bready;
  logic [3:0]   host_bid;
  logic [1:0]   host_bresp;
  logic         sq_valid;
  logic         sq_ready;
  logic [511:0] sq_data;
  logic [1:0]   sq_kind;
  logic [7:0]   sq_conn;
  logic [8:0]   sq_tag;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [63:0]  cpl_data;
  logic         r2t_valid;
  logic         r2t_ready;
  logic [127:0] r2t_data;
  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;
  logic [1:0]   desc_space;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         bist_en;
  logic         bist_done;
  logic         bist_fail;

  ntrx dut (.*);

  // RUN CONTROL
  ntrx_ref_model model;
  ntrx_stimulus  stim;
  string         test;
  int            seed;
  longint        cycle;
  longint        max_cycles;
  bit            finished;
  bit            trace;          // +trace prints every port transaction

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // RESET PHASES
  localparam int PH_RUN   = 0;
  localparam int PH_RESET = 1;
  localparam int PH_BIST  = 2;
  localparam int PH_INIT  = 3;

  int     phase;
  bit     ever_reset;         // a reset has acted, so outputs are judged
  bit     reset_power;        // the reset in progress includes por_n
  bit     por_low;            // por_n sampled low at the last edge
  longint por_first;          // edge that first sampled por_n low
  longint por_release;        // edge that first sampled por_n high again
  bit     bist_sampled;
  bit     bist_ran;
  longint reset_first;
  longint release_cycle;
  longint init_start;
  longint phase_edges;
  bit     desc_seen_ready;
  bit     rx_seen_ready;
  int     resets_done;
  bit     expect_bist_fail;
  bit     check_bist_result;

  // RECEIVE DRIVER
  ntrx_transfer rx_current;
  int           rx_pos;
  bit           rx_offering;
  bit           rx_hold;
  int           rx_gap_pct;
  int           rx_gap_left;
  bit           rx_modeled;            // the open transfer began outside reset
  longint       rx_beats;
  longint       rx_beats_dropped;
  longint       rx_beats_in_reset;
  longint       rx_config_mark;        // rx_beats after the last configuration beat taken

  // MEASUREMENT
  bit           measure_rx;
  bit           rx_valid_log [$];
  bit           rx_take_log [$];
  longint       measure_start;
  int           measure_first_data;    // log index of the first H2CData header beat
  bit           measure_capsules;
  longint       capsule_end_log [$];
  bit           measure_r2t;
  longint       r2t_take_log [$];
  int           r2t_conn_log [$];
  bit           latency_armed [256];
  longint       latency_start [256];
  int           latency_event [256];
  int           latency_log [$];
  int           latency_contended;
  bit           latency_on;

  // GRANT PIPELINE TRAFFIC
  // Stream items that reach the grant pipeline, offered records and R2T stalls, kept for the
  // last few hundred cycles to judge whether a latency case had the pipeline to itself.
  longint       path_cycle [$];
  int           path_event [$];
  int           path_events;
  longint       record_cycle [$];
  longint       r2t_stall_cycle [$];

  // DESCRIPTOR POSTER
  ntrx_buffer   desc_current;
  bit           desc_offering;
  bit           desc_offer_checked;
  int           desc_offer_wait;
  int           desc_stalls;             // cycles a descriptor offered under desc_space waited
  bit           desc_follow;
  int           desc_last_ring;
  int           desc_space_low [2];
  int           desc_blocked;
  int           posts_taken;
  int           posts_lost;
  int           first_access_rx;
  int           first_access_desc;
  logic         bist_fail_value;

  // CONTROLLER AND TRANSMIT ENGINE
  int           sq_ready_pct;
  bit           sq_hold;
  int           sq_allow;                // takes the controller may still make, -1 for any number
  longint       sq_plan_start;           // sq_ready follows sq_plan from this cycle on
  bit           sq_plan [$];
  int           cpl_ready_pct;
  int           r2t_ready_pct;
  int           r2t_ready_every;         // r2t_ready in one cycle of this many, 0 to follow r2t_ready_pct
  bit           peer_manual [256];
  bit [127:0]   r2t_seen [$];
  int           peer_delay;
  bit [127:0]   peer_queue [$];
  longint       peer_due [$];
  bit           sq_prev_offer;
  bit           cpl_prev_offer;
  bit           r2t_prev_offer;
  logic [511:0] sq_prev_data;
  logic [18:0]  sq_prev_side;
  logic [63:0]  cpl_prev_data;
  logic [127:0] r2t_prev_data;
  longint       r2t_offer_start;
  longint       r2t_last_idle;
  int           sq_taken;
  int           records_taken;
  int           conn_r2ts [256];
  int           conn_records [256];
  int           uncounted_r2t_conn;      // its next R2T reaches the model but not conn_r2ts, -1 for none
  int           uncounted_record_conn;   // its next record reaches the model but not conn_records
  int           watch_conn;              // its records and R2Ts go to watch_log, -1 for none
  string        watch_log [$];

  // HOST MEMORY SLAVE
  typedef struct {
    longint unsigned address;
    int              beats;
    int              done;
    int              burst;
    bit              old;
  } aw_entry_t;

  aw_entry_t    aw_open [$];
  logic [255:0] early_data [$];
  logic [31:0]  early_strb [$];
  logic         early_last [$];
  int           burst_count;
  int           b_queue_burst [$];
  int           b_queue_resp [$];
  longint       b_queue_due [$];
  bit           b_offering;
  int           b_current;
  int           b_latency_min;
  int           b_latency_max;
  int           bresp_error_pct;
  int           bresp_fail_r2to [256];   // the first burst of the grant at this R2TO gets SLVERR
  bit           bresp_failed [int];      // grants whose first burst has failed
  int           awready_pct;
  int           wready_pct;
  bit           awready_hold;
  bit           wready_hold;
  bit           aw_prev_offer;
  bit           w_prev_offer;
  logic [80:0]  aw_prev;
  logic [288:0] w_prev;
  int           old_beats_owed;
  bit           w_offer_at_reset;
  bit           aw_offer_at_reset;
  bit           aw_owed_uncounted;
  bit           first_w_after_reset;
  longint       host_beats;
  int           bursts_total;

  // ------------------------------------------------------------------
  // HELPERS
  // ------------------------------------------------------------------
  function automatic void fail(string text);
    model.fail(text);
  endfunction

  function automatic int chance(int pct);
    return ntrx_stimulus::chance(pct);
  endfunction

  function automatic void end_run();
    if (finished) return;
    finished = 1;
    model.summary();
    $display("bench: %0d cycles, %0d rx beats, %0d host beats in %0d bursts, %0d sq entries, %0d records, %0d posts",
             cycle, rx_beats, host_beats, bursts_total, sq_taken, records_taken, posts_taken);
    if (rx_beats_dropped > 0 || posts_lost > 0) begin
      $display("bench: %0d rx beats dropped by resets, %0d of them and %0d posts taken in the first cycles of a reset",
               rx_beats_dropped, rx_beats_in_reset, posts_lost);
    end
    if (desc_stalls > 0) $display("bench: posts under desc_space waited %0d cycles in all", desc_stalls);
`ifdef NTRX_SKID_PROBE
    skid_probe_summary();
`endif
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", model.errors);
    end
    $finish;
  endfunction

  // WATCHED CONNECTION
  // A record or R2T as one word, so that a close case can compare the order it expects. The
  // buffer ID of a record matters only for status 2.
  function automatic string record_word(int status, int cccid, bit last, int buffer_id);
    if (status == ST_ENDED) return "close";
    if (status == ST_CLOSED) return $sformatf("%0d status 2 last %0d buffer %0d", cccid, last, buffer_id);
    return $sformatf("%0d status %0d last %0d", cccid, status, last);
  endfunction

  function automatic string r2t_word(int kind, int cccid, int r2to, int r2tl, int code = 0);
    if (kind != 0) return $sformatf("termination %0d code %0d", cccid, code);
    return $sformatf("R2T %0d at %0d for %0d", cccid, r2to, r2tl);
  endfunction

  // ------------------------------------------------------------------
  // BENCH STATE
  // ------------------------------------------------------------------
  function automatic bit stream_idle();
    return rx_current == null && !rx_offering && stim.cfg_queue.size() == 0 && stim.raw_queue.size() == 0
        && stim.pdu_waiting == 0 && stim.cfg_building == null;
  endfunction

  function automatic bit bench_idle();
    return stream_idle() && peer_queue.size() == 0 && model.outstanding_work() == 0 && aw_open.size() == 0
        && b_queue_burst.size() == 0 && !b_offering;
  endfunction

  // ------------------------------------------------------------------
  // RISING EDGE: MONITORS AND SCOREBOARD
  // ------------------------------------------------------------------
  always @(posedge clk) begin
    if (model != null && !finished) rising_edge();
  end

  function automatic void rising_edge();
    bit in_reset;
    bit reset_begins;
    cycle++;
    model.cycle = cycle;
    in_reset = (por_n !== 1'b1) || (rst_n !== 1'b1);
    reset_begins = in_reset && phase != PH_RESET;
    if (por_n !== 1'b1 && !por_low) por_first = cycle;
    if (por_n === 1'b1 && por_low) por_release = cycle;
    por_low = por_n !== 1'b1;
    prune_logs();

    check_reset_phase(in_reset);
    host_edge();
    record_edge();
    r2t_edge();
    sq_edge();
    desc_edge();
    rx_edge();
    peer_edge();

    if (reset_begins) begin
      if (trace) $display("TRACE %0d RESET rst_n %b por_n %b", cycle, rst_n, por_n);
      phase = PH_RESET;
      phase_edges = 0;
      reset_first = cycle;
      reset_power = (por_n !== 1'b1);
      bench_reset(reset_power);
    end else if (in_reset && por_n !== 1'b1 && !reset_power) begin
      reset_power = 1;
      bench_reset(1);
    end
    if (phase == PH_RESET && phase_edges == 2 && !reset_power) mark_owed_beats();
    if (rst_n !== 1'b1) bist_sampled = (bist_en === 1'b1);

    if (model.errors >= model.error_limit) begin
      $display("stopping after %0d errors", model.errors);
      end_run();
    end
    if (cycle >= max_cycles) begin
      fail($sformatf("watchdog: run still busy after %0d cycles", cycle));
      end_run();
    end
  endfunction

  // Everything the engine held is gone. The host bus and the offload engine keep their state
  // through rst_n, and lose it with por_n.
  function automatic void bench_reset(bit power);
    model.reset(power);
    stim.reset();
    if (desc_offering && !power) stim.hold_buffer_id(desc_current.ring, desc_current.id);
    peer_queue.delete();
    peer_due.delete();
    r2t_seen.delete();
    rx_modeled = 0;
    foreach (latency_armed[c]) latency_armed[c] = 0;
    if (power) begin
      rx_current = null;
      rx_offering = 0;
      rx_tvalid = 0;
      desc_offering = 0;
      desc_valid = 0;
      host_bvalid = 0;
      aw_open.delete();
      early_data.delete();
      early_strb.delete();
      early_last.delete();
      b_queue_burst.delete();
      b_queue_resp.delete();
      b_queue_due.delete();
      b_offering = 0;
      old_beats_owed = 0;
      aw_offer_at_reset = 0;
      aw_owed_uncounted = 0;
      w_offer_at_reset = 0;
    end
  endfunction

  // The engine takes rst_n through a register, so its host writes carry on normally in the first
  // two cycles of the reset. What the open bursts owe after that is counted at the second edge.
  function automatic void mark_owed_beats();
    old_beats_owed = 0;
    foreach (aw_open[i]) begin
      aw_open[i].old = 1;
      old_beats_owed += aw_open[i].beats - aw_open[i].done;
    end
    aw_offer_at_reset = host_awvalid === 1'b1 && !(host_awready === 1'b1);
    aw_owed_uncounted = 0;
    if (aw_offer_at_reset) begin
      old_beats_owed += int'(host_awlen) + 1 - early_data.size();
    end else if (early_data.size() > 0) begin
      aw_offer_at_reset = 1;
      aw_owed_uncounted = 1;
    end
    w_offer_at_reset = host_wvalid === 1'b1 && !(host_wready === 1'b1);
    first_w_after_reset = 1;
  endfunction

  // Edges are counted from the one that first samples the reset low, so edge k closes the k-th
  // cycle of the reset.
  function automatic void check_reset_phase(bit in_reset);
    bit handshakes_low;
    phase_edges++;
    handshakes_low = rx_tready === 1'b0 && desc_ready === 1'b0 && sq_valid === 1'b0 && cpl_valid === 1'b0
                  && r2t_valid === 1'b0;
    case (phase)
      PH_RESET: begin
        // rst_n drops these valids at once, and por_n is held to the rule for the readies
        if (phase_edges >= (reset_power ? 3 : 1) && (sq_valid !== 1'b0 || cpl_valid !== 1'b0 || r2t_valid !== 1'b0)) begin
          fail($sformatf("output valid high in cycle %0d of reset: sq_valid %b cpl_valid %b r2t_valid %b", phase_edges,
                         sq_valid, cpl_valid, r2t_valid));
        end
        if (phase_edges >= 3 && (rx_tready !== 1'b0 || desc_ready !== 1'b0)) begin
          fail($sformatf("ready high in cycle %0d of reset: rx_tready %b desc_ready %b", phase_edges, rx_tready,
                         desc_ready));
        end
        if (reset_power && por_low && cycle - por_first >= 4 && (host_awvalid !== 1'b0 || host_wvalid !== 1'b0)) begin
          fail($sformatf("host write valid high in cycle %0d of power-on reset", cycle - por_first));
        end
        if (phase_edges >= 1) ever_reset = 1;
        if (!in_reset) begin
          if (phase_edges < 16) fail($sformatf("bench reset shorter than 16 cycles (%0d)", phase_edges));
          release_cycle = cycle;
          phase_edges = 0;
          desc_seen_ready = 0;
          rx_seen_ready = 0;
          resets_done++;
          if (bist_sampled) begin
            phase = PH_BIST;
            bist_ran = 1;
          end else begin
            phase = PH_INIT;
            init_start = cycle;
            bist_ran = 0;
          end
        end
      end
      PH_BIST: begin
        if (!handshakes_low || host_awvalid !== 1'b0 || host_wvalid !== 1'b0) begin
          fail("port handshake high during memory BIST");
        end
        if (bist_done === 1'b1) begin
          bist_fail_value = bist_fail;
          $display("bench: BIST done %0d cycles after release, bist_fail %b", cycle - release_cycle, bist_fail);
          if (check_bist_result && bist_fail !== expect_bist_fail) begin
            fail($sformatf("bist_fail %b, expected %b", bist_fail, expect_bist_fail));
          end
          phase = PH_INIT;
          init_start = cycle;
        end else if (cycle - release_cycle > 3000) begin
          fail("bist_done not raised within 3,000 cycles of release");
          phase = PH_INIT;
          init_start = cycle;
        end
      end
      PH_INIT: begin
        if (sq_valid !== 1'b0 || cpl_valid !== 1'b0 || r2t_valid !== 1'b0) begin
          fail("output valid high during initialization");
        end
        if (rx_tready === 1'b1 && !rx_seen_ready && rx_offering) first_access_rx++;
        if (desc_ready === 1'b1 && !desc_seen_ready && desc_offering) first_access_desc++;
        if (rx_tready === 1'b1) rx_seen_ready = 1;
        if (desc_ready === 1'b1) desc_seen_ready = 1;
        if (rx_seen_ready && desc_seen_ready) begin
          $display("bench: ports open %0d cycles after %s", cycle - init_start, bist_ran ? "BIST" : "release");
          phase = PH_RUN;
        end else if (cycle - init_start > 321) begin
          fail($sformatf("initialization longer than 320 cycles (rx_tready %b desc_ready %b)", rx_tready,
                         desc_ready));
          phase = PH_RUN;
        end
      end
      default: ;
    endcase

    if (ever_reset && !por_low && cycle - por_release >= 8 && phase != PH_BIST && host_bready !== 1'b1) begin
      fail($sformatf("host_bready low %0d cycles after power-on reset", cycle - por_release));
    end
    if (ever_reset && phase != PH_RESET) begin
      if ($isunknown({rx_tready, desc_ready, sq_valid, cpl_valid, r2t_valid, host_awvalid, host_wvalid,
                      host_bready, bist_done, bist_fail, desc_space})) begin
        fail("control output unknown after reset");
      end
      if (phase == PH_RUN || phase == PH_INIT) begin
        if (bist_ran && (bist_done !== 1'b1 || bist_fail !== bist_fail_value)) begin
          fail("bist_done or bist_fail moved before the next reset");
        end
        if (!bist_ran && (bist_done !== 1'b0 || bist_fail !== 1'b0)) begin
          fail("bist_done or bist_fail high after a reset without BIST");
        end
      end
    end
  endfunction

  // HOST WRITE SLAVE
  function automatic void host_edge();
    bit aw_take;
    bit w_take;
    bit in_por;
    aw_take = host_awvalid === 1'b1 && host_awready === 1'b1;
    w_take = host_wvalid === 1'b1 && host_wready === 1'b1;
    in_por = por_low;

    // AXI stability, kept through rst_n
    if (ever_reset && !in_por) begin
      if (aw_prev_offer && (host_awvalid !== 1'b1 || aw_prev !== {host_awid, host_awaddr, host_awlen, host_awsize,
                                                                 host_awburst})) begin
        fail("host AW offer withdrawn or changed before it was taken");
      end
      if (w_prev_offer && (host_wvalid !== 1'b1 || w_prev !== {host_wdata, host_wstrb, host_wlast})) begin
        fail("host W offer withdrawn or changed before it was taken");
      end
    end
    aw_prev_offer = host_awvalid === 1'b1 && !aw_take;
    w_prev_offer = host_wvalid === 1'b1 && !w_take;
    aw_prev = {host_awid, host_awaddr, host_awlen, host_awsize, host_awburst};
    w_prev = {host_wdata, host_wstrb, host_wlast};
    if (in_por || !ever_reset) return;

    // B channel
    if ($isunknown(host_wlast) && host_wvalid === 1'b1) fail("host wlast unknown");
    if (b_offering && host_bready === 1'b1) begin
      if (trace) $display("TRACE %0d B burst %0d resp %0d", cycle, b_current, host_bresp);
      model.host_response(b_current, host_bresp);
      b_offering = 0;
    end

    // AW channel
    if (aw_take) begin
      aw_entry_t entry;
      longint unsigned start;
      if ($isunknown({host_awid, host_awaddr, host_awlen, host_awsize, host_awburst})) fail("host AW with unknown bits");
      if (host_awid !== 4'd0 || host_awsize !== 3'd5 || host_awburst !== 2'd1) begin
        fail($sformatf("host AW with awid %0d awsize %0d awburst %0d", host_awid, host_awsize, host_awburst));
      end
      if (host_awaddr[4:0] != 0) fail($sformatf("host awaddr %h not aligned to 32 bytes", host_awaddr));
      start = host_awaddr;
      if (host_awlen > 15) begin
        fail($sformatf("host burst of %0d beats", host_awlen + 1));
      end else if ((start & 4095) + 32 * (longint'(host_awlen) + 1) > 4096) begin
        fail($sformatf("host burst at %h of %0d beats crosses a 4 KB boundary", host_awaddr, host_awlen + 1));
      end
      if (old_beats_owed > 0 && !aw_offer_at_reset) begin
        fail("new host burst before the bursts open at rst_n were drained");
      end
      if (aw_owed_uncounted) old_beats_owed += int'(host_awlen) + 1 - early_data.size();
      aw_owed_uncounted = 0;
      if (trace) $display("TRACE %0d AW burst %0d addr %h len %0d", cycle, burst_count, host_awaddr, host_awlen);
      entry.address = host_awaddr;
      entry.beats = int'(host_awlen) + 1;
      entry.done = 0;
      entry.burst = burst_count++;
      entry.old = aw_offer_at_reset;
      aw_offer_at_reset = 0;
      bursts_total++;
      aw_open.push_back(entry);
      while (early_data.size() > 0 && open_burst() >= 0) begin
        w_beat(early_data.pop_front(), early_strb.pop_front(), early_last.pop_front());
      end
    end

    // W channel
    if (w_take) begin
      host_beats++;
      if (trace) $display("TRACE %0d W strb %h last %b data %h", cycle, host_wstrb, host_wlast, host_wdata);
      if (old_beats_owed > 0) begin
        if (host_wstrb != 0 && !(first_w_after_reset && w_offer_at_reset)) begin
          fail($sformatf("host beat owed at rst_n carries wstrb %h after the second cycle of the reset", host_wstrb));
        end
        old_beats_owed--;
      end
      first_w_after_reset = 0;
      w_offer_at_reset = 0;
      if (open_burst() >= 0) begin
        w_beat(host_wdata, host_wstrb, host_wlast);
      end else begin
        early_data.push_back(host_wdata);
        early_strb.push_back(host_wstrb);
        early_last.push_back(host_wlast);
        if (early_data.size() > 16) fail("host W beats run ahead of AW by more than a burst");
      end
    end
  endfunction

  function automatic int open_burst();
    foreach (aw_open[i]) begin
      if (aw_open[i].done < aw_open[i].beats) return i;
    end
    return -1;
  endfunction

  function automatic void w_beat(logic [255:0] wdata, logic [31:0] wstrb, logic wlast);
    int index;
    index = open_burst();
    if (wlast !== (aw_open[index].done == aw_open[index].beats - 1)) begin
      fail($sformatf("host wlast %b on beat %0d of %0d", wlast, aw_open[index].done + 1, aw_open[index].beats));
    end
    if ($isunknown(wstrb)) fail($sformatf("host W beat with wstrb %h", wstrb));
    for (int lane = 0; lane < 32; lane++) begin
      if (wstrb[lane] === 1'b1 && $isunknown(wdata[8*lane +: 8])) begin
        fail($sformatf("host W beat with unknown data in strobed lane %0d", lane));
        break;
      end
    end
    model.host_beat(aw_open[index].burst, aw_open[index].address + 32 * aw_open[index].done, wdata, wstrb);
    aw_open[index].done++;
    complete_bursts();
  endfunction

  function automatic void complete_bursts();
    while (aw_open.size() > 0 && aw_open[0].done >= aw_open[0].beats) begin
      longint due;
      due = cycle + $urandom_range(b_latency_max, b_latency_min);
      if (b_queue_due.size() > 0 && b_queue_due[b_queue_due.size() - 1] > due) due = b_queue_due[b_queue_due.size() - 1];
      b_queue_burst.push_back(aw_open[0].burst);
      b_queue_resp.push_back(burst_response(aw_open[0].burst));
      b_queue_due.push_back(due);
      void'(aw_open.pop_front());
    end
  endfunction

  // Bursts leave in stream order of their data, so the first one to complete that carries
  // bytes of a grant holds its first byte.
  function automatic int burst_response(int burst);
    ntrx_grant g;
    g = model.burst_grant(burst);
    if (g != null && bresp_fail_r2to[g.conn] == int'(g.r2to) && !bresp_failed.exists(g.id)) begin
      bresp_failed[g.id] = 1;
      return 2;
    end
    return chance(bresp_error_pct) ? 2 : 0;
  endfunction

  // RECORD PORT
  function automatic void record_edge();
    bit take;
    take = cpl_valid === 1'b1 && cpl_ready === 1'b1;
    if (cpl_valid === 1'b1) record_cycle.push_back(cycle);
    if (cpl_ready !== 1'b1) model.cpl_stalls++;
    if (ever_reset && phase != PH_RESET && cpl_prev_offer && (cpl_valid !== 1'b1 || cpl_data !== cpl_prev_data)) begin
      fail("cpl offer withdrawn or changed before it was taken");
    end
    cpl_prev_offer = cpl_valid === 1'b1 && !take;
    cpl_prev_data = cpl_data;
    if (take && ever_reset) begin
      records_taken++;
      if (cpl_data[7:0] == uncounted_record_conn) uncounted_record_conn = -1;
      else conn_records[cpl_data[7:0]]++;
      if ($isunknown(cpl_data)) fail($sformatf("record with unknown bits %h", cpl_data));
      if (trace) $display("TRACE %0d CPL conn %0d ttag %0d status %0d last %0d buffer %0d bytes %0d cccid %0d (%h)", cycle,
                          cpl_data[7:0], cpl_data[16:8], cpl_data[19:17], cpl_data[20], cpl_data[29:21],
                          cpl_data[47:30], cpl_data[63:48], cpl_data);
      if (cpl_data[7:0] == watch_conn) begin
        watch_log.push_back(record_word(cpl_data[19:17], cpl_data[63:48], cpl_data[20], cpl_data[29:21]));
      end
      model.record(cpl_data);
      if (model.record_buffer != null) stim.free_buffer_id(model.record_buffer.ring, model.record_buffer.id);
    end
  endfunction

  // R2T PORT
  function automatic void r2t_edge();
    bit take;
    bit fresh;
    int conn;
    longint window;
    take = r2t_valid === 1'b1 && r2t_ready === 1'b1;
    if (r2t_ready !== 1'b1) r2t_stall_cycle.push_back(cycle);
    if (ever_reset && phase != PH_RESET && r2t_prev_offer && (r2t_valid !== 1'b1 || r2t_data !== r2t_prev_data)) begin
      fail("r2t offer withdrawn or changed before it was taken");
    end
    fresh = r2t_valid === 1'b1 && !r2t_prev_offer;
    r2t_prev_offer = r2t_valid === 1'b1 && !take;
    r2t_prev_data = r2t_data;
    if (r2t_valid !== 1'b1) r2t_last_idle = cycle;
    if (!ever_reset || r2t_valid !== 1'b1) return;
    conn = r2t_data[15:8];
    if (take && $isunknown(r2t_data)) fail($sformatf("R2T descriptor with unknown bits %h", r2t_data));
    if (fresh) begin
      r2t_offer_start = cycle - 1;
      if (latency_armed[conn]) begin
        latency_armed[conn] = 0;
        if (latency_on) latency_sample(conn, r2t_data[7:0] == 0 ? "R2T" : "termination");
      end
    end
    if (take) begin
      if (trace) $display("TRACE %0d R2T kind %0d conn %0d cccid %0d ttag %0d r2to %0d r2tl %0d status %0d", cycle,
                          r2t_data[7:0], r2t_data[15:8], r2t_data[31:16], r2t_data[47:32], r2t_data[79:48],
                          r2t_data[111:80], r2t_data[119:112]);
      window = (r2t_offer_start < r2t_last_idle ? r2t_offer_start : r2t_last_idle) - 24;
      if (conn == watch_conn) begin
        watch_log.push_back(r2t_word(r2t_data[7:0], r2t_data[31:16], r2t_data[79:48], r2t_data[111:80],
                                     r2t_data[119:112]));
      end
      model.r2t(r2t_data, window);
      if (measure_r2t && r2t_data[7:0] == 0) begin
        r2t_take_log.push_back(cycle);
        r2t_conn_log.push_back(conn);
      end
      if (r2t_data[7:0] == 0) begin
        if (conn == uncounted_r2t_conn) uncounted_r2t_conn = -1;
        else conn_r2ts[conn]++;
        if (peer_manual[conn]) begin
          r2t_seen.push_back(r2t_data);
        end else begin
          peer_queue.push_back(r2t_data);
          peer_due.push_back(cycle + peer_delay);
        end
      end
    end
  endfunction

  // The descriptor was raised by the previous edge. The bound holds only for a case that had the
  // grant pipeline to itself, which the bench judges from the ports: any other header, capsule
  // or configuration beat taken and any record offered within seven cycles either side of the
  // accepting edge, or r2t_ready low after it, makes the case contended.
  function automatic void latency_sample(int conn, string what);
    longint start;
    longint delay;
    string reason;
    start = latency_start[conn];
    delay = cycle - 1 - start;
    reason = "";
    foreach (path_cycle[i]) begin
      if (path_event[i] != latency_event[conn] && path_cycle[i] >= start - 7 && path_cycle[i] <= start + 7) begin
        reason = $sformatf("stream item at offset %0d", path_cycle[i] - start);
        break;
      end
    end
    foreach (record_cycle[i]) begin
      if (reason == "" && record_cycle[i] >= start - 7 && record_cycle[i] <= start + 7) begin
        reason = $sformatf("record at offset %0d", record_cycle[i] - start);
      end
    end
    foreach (r2t_stall_cycle[i]) begin
      if (reason == "" && r2t_stall_cycle[i] > start && r2t_stall_cycle[i] <= start + 7) begin
        reason = $sformatf("r2t_ready low at offset %0d", r2t_stall_cycle[i] - start);
      end
    end
    if (reason == "") begin
      latency_log.push_back(int'(delay));
      $display("bench: conn %0d %s %0d cycles after the last header beat", conn, what, delay);
    end else begin
      latency_contended++;
      $display("bench: conn %0d %s %0d cycles after the last header beat, contended (%s)", conn, what, delay, reason);
    end
  endfunction

  function automatic void prune_logs();
    while (path_cycle.size() > 0 && path_cycle[0] < cycle - 300) begin
      void'(path_cycle.pop_front());
      void'(path_event.pop_front());
    end
    while (record_cycle.size() > 0 && record_cycle[0] < cycle - 300) void'(record_cycle.pop_front());
    while (r2t_stall_cycle.size() > 0 && r2t_stall_cycle[0] < cycle - 300) void'(r2t_stall_cycle.pop_front());
  endfunction

  // SUBMISSION PORT
  function automatic void sq_edge();
    bit take;
    take = sq_valid === 1'b1 && sq_ready === 1'b1;
    if (ever_reset && phase != PH_RESET && sq_prev_offer
        && (sq_valid !== 1'b1 || sq_data !== sq_prev_data || {sq_kind, sq_conn, sq_tag} !== sq_prev_side)) begin
      fail("sq offer withdrawn or changed before it was taken");
    end
    sq_prev_offer = sq_valid === 1'b1 && !take;
    sq_prev_data = sq_data;
    sq_prev_side = {sq_kind, sq_conn, sq_tag};
    if (take && sq_allow > 0) sq_allow--;
    if (take && ever_reset) begin
      sq_taken++;
      if ($isunknown({sq_kind, sq_conn, sq_tag, sq_data})) fail("sq entry with unknown bits");
      if (trace) $display("TRACE %0d SQ kind %0d conn %0d tag %0d opcode %02x cccid %0d", cycle, sq_kind, sq_conn, sq_tag,
                          sq_data[7:0], sq_data[31:16]);
      model.sq_entry(sq_kind, sq_conn, sq_tag, sq_data);
    end
  endfunction

  // DESCRIPTOR POST
  function automatic void desc_edge();
    if (phase == PH_RUN && ever_reset) begin
      for (int r = 0; r < 2; r++) begin
        if (desc_space[r] === 1'b0 && model.ring_held[r] <= 200) desc_space_low[r]++;
        else desc_space_low[r] = 0;
        if (desc_space_low[r] == 64) begin
          fail($sformatf("desc_space[%0d] low for 64 cycles with %0d slots held", r, model.ring_held[r]));
        end
      end
    end
    if (!desc_offering) return;
    if (desc_ready === 1'b1) begin
      posts_taken++;
      desc_offer_wait = 0;
      if (trace) $display("TRACE %0d DESC ring %0d id %0d addr %h len %0d", cycle, desc_current.ring, desc_current.id,
                          desc_current.address, desc_current.length);
      if (phase == PH_RESET || phase == PH_BIST) begin
        // taken in the first cycles of a reset, so lost with the other posted buffers
        posts_lost++;
        stim.free_buffer_id(desc_current.ring, desc_current.id);
      end else begin
        model.desc_taken(desc_current);
      end
      desc_offering = 0;
    end else if (phase == PH_RUN) begin
      desc_blocked++;
    end
    if (desc_offering && desc_follow && desc_offer_checked && phase == PH_RUN) begin
      desc_stalls++;
      desc_offer_wait++;
      if (desc_offer_wait == 5) begin
        fail($sformatf("descriptor for ring %0d offered under desc_space waits 5 cycles (%0d and %0d slots held)",
                       desc_current.ring, model.ring_held[0], model.ring_held[1]));
      end
    end
  endfunction

  // RECEIVE STREAM
  // A beat taken in the first cycles of a reset belongs to the transfer that the engine drops
  // once it accepts again, so a transfer is modeled only when its first beat is taken outside
  // reset.
  function automatic void rx_edge();
    bit take;
    if (measure_rx) begin
      rx_valid_log.push_back(rx_tvalid);
      rx_take_log.push_back(rx_tvalid && rx_tready === 1'b1);
    end
    take = rx_offering && rx_tready === 1'b1;
    if (trace && rx_offering && !take && phase == PH_RUN) $display("TRACE %0d RX stall at byte %0d", cycle, rx_pos);
    if (!take) return;
    rx_beats++;
    if (rx_current.is_config) rx_config_mark = rx_beats;
    if (phase == PH_RESET || phase == PH_BIST) rx_beats_in_reset++;
    if (rx_pos == 0) begin
      rx_modeled = !(phase == PH_RESET || phase == PH_BIST);
      if (trace) $display("TRACE %0d RX conn %0d config %0d bytes %0d%s", cycle, rx_current.conn, rx_current.is_config,
                          rx_current.data.size(), rx_modeled ? "" : " (dropped by reset)");
      if (rx_modeled) model.rx_transfer(rx_current);
    end
    if (!rx_modeled) begin
      rx_beats_dropped++;
    end else begin
      if (rx_current.is_config) begin
        path_cycle.push_back(cycle);
        path_event.push_back(++path_events);
      end
      foreach (rx_current.header_end[i]) begin
        int last_byte;
        last_byte = rx_current.header_end[i] - 1;
        if (last_byte >= rx_pos && last_byte < rx_pos + 32) begin
          path_cycle.push_back(cycle);
          path_event.push_back(++path_events);
          if (measure_rx && measure_first_data < 0) measure_first_data = rx_take_log.size() - 1;
          if (rx_current.completes[i] && !rx_current.is_config) begin
            latency_armed[rx_current.conn] = 1;
            latency_start[rx_current.conn] = cycle;
            latency_event[rx_current.conn] = path_events;
          end
        end
      end
      foreach (rx_current.capsule_end[i]) begin
        if (rx_current.capsule_end[i] > rx_pos && rx_current.capsule_end[i] <= rx_pos + 32) begin
          path_cycle.push_back(cycle);
          path_event.push_back(++path_events);
          if (measure_capsules) capsule_end_log.push_back(cycle);
        end
      end
    end
    rx_pos += 32;
    rx_offering = 0;
    if (rx_pos >= rx_current.data.size()) rx_current = null;
  endfunction

  // TRANSMIT ENGINE
  function automatic void peer_edge();
    while (peer_queue.size() > 0 && peer_due[0] <= cycle) begin
      stim.peer_answer(peer_queue.pop_front());
      void'(peer_due.pop_front());
    end
  endfunction

`ifdef NTRX_SKID_PROBE
  // ------------------------------------------------------------------
  // SKID WAIT PROBE
  // ------------------------------------------------------------------
  // The only monitor that looks inside the engine. The sign-off also runs the bench on
  // netlists, which lack these names, so it is built only into the probe bench of run
  // budget_wait. A wait starts when the read place of the tracker's request skid holds a
  // request that is neither a pass nor held, and ends when that request enters stage A. Stage
  // A has room for it when sched_room is high now and was high in the last cycle in which
  // sched_room_pass was (the pick reads the pass queue's room from that cycle):
  // - at most SKID_PASSES_AHEAD passes go ahead of it while stage A has room for it,
  // - it goes ahead of a waiting pass only after a pass has gone ahead of it,
  // - a pass that stage A would take does not wait behind it while stage A has no room for it
  //   now and had none at the last cycle in which sched_room_pass was high.
  // A fatal error or BUDGET write also has its wait counted in the cycles of the bound of
  // the specification (Request skid), from the cycle in which it is the oldest request in the
  // skid that is not a pass, and it may wait at most +skid_bound of them.
  `define SKID dut.u_protocol.u_tracker
  `define SCHED dut.u_protocol.u_scheduler
  localparam int SKID_PASSES_AHEAD = 1;
  localparam int SKID_BOUND = 4;

  bit     skid_waiting = 0;
  int     skid_wait_type;
  int     skid_wait_conn;
  longint skid_wait_start;
  int     skid_passes_room;              // passes ahead of the waiting request with sched_room high
  int     skid_passes_all;
  int     skid_waits = 0;
  int     skid_budget_waits = 0;
  int     skid_waits_passed = 0;
  int     skid_waits_passed_room = 0;
  int     skid_most_room = 0;
  int     skid_most_all = 0;
  longint skid_longest = 0;
  int     skid_markers_round = 0;        // markers that found no verdict room and went round
  bit     skid_room_last = 0;            // sched_room in the last cycle with sched_room_pass

  int     skid_bound;
  bit     bound_waiting = 0;
  bit     bound_place;                   // skid place of the counted request
  int     bound_type;
  int     bound_conn;
  longint bound_start;
  int     bound_cycles;                  // counted cycles of the present wait
  int     bound_waits = 0;
  int     bound_most = 0;
  int     bound_most_conn = -1;
  longint bound_most_start = 0;

  initial begin
    if (!$value$plusargs("skid_bound=%d", skid_bound)) skid_bound = SKID_BOUND;
  end

  function automatic string skid_request_name(int kind);
    case (kind)
      1: return "fatal error";
      2: return "BUDGET write";
      3: return "budget return";
      4: return "new write";
      default: return $sformatf("request of type %0d", kind);
    endcase
  endfunction

  always @(posedge clk) begin
    if (model != null && !finished) skid_probe_edge();
  end

  function automatic void skid_probe_edge();
    logic r;
    bit   waiting;
    bit   pass_behind;
    bit   pass_free;
    bit   room_before;
    bit   room;
    if (rst_n !== 1'b1 || `SKID.init_active !== 1'b0) begin
      skid_waiting = 0;
      skid_room_last = 0;
      bound_waiting = 0;
      return;
    end
    bound_edge();
    room_before = skid_room_last;
    if (`SKID.sched_room_pass) skid_room_last = `SKID.sched_room;
    room = `SKID.sched_room && room_before;
    if (`SKID.mark_u && !`SKID.mark_room) skid_markers_round++;

    r = `SKID.skid_read;
    waiting = `SKID.skid_valid[r] && !`SKID.skid_pass[r] && !`SKID.skid_held[r];
    if (waiting && !skid_waiting) begin
      skid_waiting = 1;
      skid_wait_type = `SKID.skid_type[r];
      skid_wait_conn = `SKID.skid_conn[r];
      skid_wait_start = cycle;
      skid_passes_room = 0;
      skid_passes_all = 0;
    end
    if (!skid_waiting) return;

    // pass left waiting without room
    pass_behind = `SKID.skid_valid[!r] && `SKID.skid_pass[!r];
    pass_free = `SKID.sched_room_pass && !`SKID.h2c_lookup_valid && !`SKID.clear_valid
                && !(`SKID.b_valid && `SKID.b_conn == `SKID.skid_conn[!r]);
    if (waiting && pass_behind && pass_free && !`SKID.sched_room && !room_before && !`SKID.skid_move) begin
      fail($sformatf("skid wait: a pass on conn %0d waited behind the %s on conn %0d while stage A had no room for it",
                     `SKID.skid_conn[!r], skid_request_name(skid_wait_type), skid_wait_conn));
    end
    if (!`SKID.skid_move) return;

    // pass goes ahead
    if (`SKID.skid_pick != r) begin
      if (!waiting) return;
      skid_passes_all++;
      if (room) skid_passes_room++;
      if (skid_passes_room == SKID_PASSES_AHEAD + 1) begin
        fail($sformatf("skid wait: %s on conn %0d waiting since cycle %0d, %0d passes went ahead of it while stage A had room for it, limit %0d",
                       skid_request_name(skid_wait_type), skid_wait_conn, skid_wait_start, skid_passes_room,
                       SKID_PASSES_AHEAD));
      end
      return;
    end

    // waiting request enters
    if (pass_behind && skid_passes_all == 0) begin
      fail($sformatf("skid wait: %s on conn %0d waiting since cycle %0d went ahead of a pass before any pass went ahead of it",
                     skid_request_name(skid_wait_type), skid_wait_conn, skid_wait_start));
    end
    skid_waiting = 0;
    skid_waits++;
    if (skid_wait_type == 2) skid_budget_waits++;
    if (skid_passes_all > 0) skid_waits_passed++;
    if (skid_passes_room > 0) skid_waits_passed_room++;
    if (skid_passes_room > skid_most_room) skid_most_room = skid_passes_room;
    if (skid_passes_all > skid_most_all) skid_most_all = skid_passes_all;
    if (cycle - skid_wait_start > skid_longest) skid_longest = cycle - skid_wait_start;
    if (trace && skid_passes_all > 0) begin
      $display("TRACE %0d SKID %s conn %0d waited %0d cycles, %0d passes ahead, %0d with room", cycle,
               skid_request_name(skid_wait_type), skid_wait_conn, cycle - skid_wait_start, skid_passes_all,
               skid_passes_room);
    end
  endfunction

  // COUNTED CYCLES
  // A cycle counts while the request is in the skid and does not enter, sched_room_pass is
  // high, no lookup takes stage A, and no close clear waits for stage A or is in stages B to W.
  // A clear in W is seen as out_close_end, which U sets for exactly the clears.
  // Cycles in which the request is held for its connection are left out, as that wait belongs
  // to the close (the same hold keeps the rest of the probe from starting a wait).
  function automatic bit clear_in_stage(logic valid, logic [2:0] kind, logic [33:0] arg);
    return valid && kind == 3'd7 && arg[5];     // REQ_CLOSE with ARG_CLEAR
  endfunction

  function automatic bit clear_ahead();
    return `SKID.clear_valid || `SKID.out_close_end
        || clear_in_stage(`SKID.b_valid, `SKID.b_type, `SKID.b_arg)
        || clear_in_stage(`SKID.c_valid, `SKID.c_type, `SKID.c_arg)
        || clear_in_stage(`SKID.d_valid, `SKID.d_type, `SKID.d_arg)
        || clear_in_stage(`SKID.u_valid, `SKID.u_type, 34'(`SKID.u_arg));
  endfunction

  function automatic void bound_edge();
    logic r;
    bit   p;
    bit   enters;
    r = `SKID.skid_read;
    if (!bound_waiting) begin
      if (`SKID.skid_valid[r] && !`SKID.skid_pass[r]) p = r;
      else if (`SKID.skid_valid[!r] && !`SKID.skid_pass[!r]) p = !r;
      else return;
      if (!(`SKID.skid_type[p] inside {3'd1, 3'd2})) return;   // fatal error, BUDGET write
      bound_waiting = 1;
      bound_place = p;
      bound_type = `SKID.skid_type[p];
      bound_conn = `SKID.skid_conn[p];
      bound_start = cycle;
      bound_cycles = 0;
    end
    p = bound_place;
    enters = `SKID.skid_move && `SKID.skid_pick == p;
    if (!enters && !`SKID.skid_held[p] && `SKID.sched_room_pass && !`SKID.h2c_lookup_valid && !clear_ahead()) begin
      bound_cycles++;
      if (bound_cycles == skid_bound + 1) begin
        fail($sformatf("skid wait: %s on conn %0d waiting since cycle %0d, over %0d counted cycles",
                       skid_request_name(bound_type), bound_conn, bound_start, skid_bound));
      end
    end
    if (!enters) return;
    bound_waiting = 0;
    bound_waits++;
    if (bound_cycles > bound_most) begin
      bound_most = bound_cycles;
      bound_most_conn = bound_conn;
      bound_most_start = bound_start;
    end
  endfunction

  // LINK WRITES
  // Counts for run write_links: appends that wrote the old tail's link, link writes that
  // joined the entry's buffered write, and fills (a read of the entry, then its write).
  int        link_writes = 0;
  int        link_joins = 0;
  int        link_fills = 0;
  int        link_fills_done = 0;

  always @(posedge clk) begin
    if (model != null && !finished && rst_n === 1'b1) begin
      if (`SKID.append_d === 1'b1) link_writes++;
      if (`SCHED.cmd_write[2] === 1'b1 && `SCHED.join_link[2] === 1'b0) link_joins++;
      for (int b = 0; b < 2; b++) begin
        if (`SCHED.fill_read[b] === 1'b1) link_fills++;
        if (`SCHED.fill_held[b] === 1'b1 && `SCHED.buffer_drain[b] === 1'b1) link_fills_done++;
      end
    end
  end

  // SAME-BANK TAKES
  // Counts for run same_bank: a write in stage C behind a request of its connection in the
  // write stage, which writes the entry of its new head, while the write read another entry
  // of that bank.
  int        same_bank_takes = 0;

  always @(posedge clk) begin
    if (model != null && !finished && rst_n === 1'b1 && `SKID.c_valid === 1'b1 && `SKID.c_type === 3'd4
        && `SKID.c_after_w === 1'b1 && `SKID.w_valid === 1'b1) begin
      for (int s = 0; s < 2; s++) begin
        if (`SKID.w_write[s] === 1'b1 && `SKID.w_write_ttag[s] === `SKID.w_word.ttag
            && `SKID.c_known[`SKID.w_write_ttag[s][0]] === 1'b1
            && `SKID.c_addr[`SKID.w_write_ttag[s][0]] !== `SKID.w_write_ttag[s][8:1]) begin
          same_bank_takes++;
        end
      end
    end
  end

  function automatic void skid_probe_summary();
    $display("bench: link writes %0d, %0d joined a buffered write, %0d fills begun and %0d written",
             link_writes, link_joins, link_fills, link_fills_done);
    $display("bench: skid waits %0d (%0d of BUDGET writes), %0d with a pass ahead, %0d of them with room",
             skid_waits, skid_budget_waits, skid_waits_passed, skid_waits_passed_room);
    $display("bench: skid waits at most %0d passes ahead with room and %0d in all, longest %0d cycles; %0d markers went round",
             skid_most_room, skid_most_all, skid_longest, skid_markers_round);
    if (bound_waiting && bound_cycles > bound_most) begin
      bound_most = bound_cycles;
      bound_most_conn = bound_conn;
      bound_most_start = bound_start;
    end
    $display("bench: skid waits of fatal errors and BUDGET writes %0d, at most %0d counted cycles (conn %0d from cycle %0d), bound %0d",
             bound_waits, bound_most, bound_most_conn, bound_most_start, skid_bound);
  endfunction
  `undef SKID
`endif

  // ------------------------------------------------------------------
  // FALLING EDGE: DRIVERS
  // ------------------------------------------------------------------
  always @(negedge clk) begin
    if (model != null && !finished) falling_edge();
  end

  function automatic void falling_edge();
    drive_rx();
    drive_desc();
    drive_host();
    sq_ready = !sq_hold && sq_allow != 0 && chance(sq_ready_pct);
    if (cycle >= sq_plan_start && cycle - sq_plan_start < sq_plan.size()) sq_ready = sq_plan[cycle - sq_plan_start];
    cpl_ready = chance(cpl_ready_pct);
    r2t_ready = chance(r2t_ready_pct);
    if (r2t_ready_every > 0) r2t_ready = cycle % r2t_ready_every == 0;
    if (por_n !== 1'b1) begin
      sq_ready = 0;
      cpl_ready = 0;
      r2t_ready = 0;
    end
  endfunction

  function automatic void drive_rx();
    int left;
    if (rx_offering) return;
    if (rx_hold) begin
      rx_tvalid = 0;
      return;
    end
    if (rx_current == null) begin
      rx_current = stim.next_transfer();
      rx_pos = 0;
      if (rx_current != null) rx_gap_left = rx_current.gap_before;
    end
    if (rx_current == null || rx_gap_left > 0 || chance(rx_gap_pct)) begin
      if (rx_gap_left > 0) rx_gap_left--;
      rx_tvalid = 0;
      rx_tdata = {8{$urandom}};
      return;
    end
    left = rx_current.data.size() - rx_pos;
    for (int i = 0; i < 32; i++) begin
      rx_tdata[8*i +: 8] = (i < left) ? rx_current.data[rx_pos + i] : 8'($urandom);
    end
    rx_tkeep = left >= 32 ? 32'hFFFF_FFFF : (32'h1 << left) - 1;
    rx_tlast = left <= 32;
    rx_tuser = {rx_current.is_config, 8'(rx_current.conn)};
    rx_tvalid = 1;
    rx_offering = 1;
  endfunction

  function automatic void drive_desc();
    int ring;
    if (desc_offering) return;
    desc_valid = 0;
    for (int r = 0; r < 2; r++) begin
      if (stim.post_queue[r].size() == 0 && stim.auto_post[r] > 0 && (!desc_follow || desc_space[r] === 1'b1)) begin
        ntrx_buffer b;
        b = stim.new_buffer(r, $urandom_range(stim.auto_length_max[r], stim.auto_length_min[r]));
        if (b != null) begin
          stim.post_queue[r].push_back(b);
          stim.auto_post[r]--;
        end
      end
    end
    ring = -1;
    for (int step = 1; step <= 2; step++) begin
      int r;
      r = (desc_last_ring + step) % 2;
      if (stim.post_queue[r].size() > 0 && (!desc_follow || desc_space[r] === 1'b1)) begin
        ring = r;
        break;
      end
    end
    if (ring < 0) return;
    desc_last_ring = ring;
    desc_current = stim.post_queue[ring].pop_front();
    desc_data = desc_current.descriptor();
    desc_valid = 1;
    desc_offering = 1;
    desc_offer_checked = desc_follow && phase == PH_RUN;
    desc_offer_wait = 0;
  endfunction

  function automatic void drive_host();
    host_awready = !awready_hold && chance(awready_pct);
    host_wready = !wready_hold && chance(wready_pct);
    if (b_offering) return;
    host_bvalid = 0;
    if (b_queue_burst.size() > 0 && b_queue_due[0] <= cycle) begin
      b_current = b_queue_burst.pop_front();
      host_bresp = b_queue_resp.pop_front();
      void'(b_queue_due.pop_front());
      host_bid = 0;
      host_bvalid = 1;
      b_offering = 1;
    end else begin
      host_bresp = 2'($urandom);
    end
  endfunction

  // ------------------------------------------------------------------
  // TEST SEQUENCING
  // ------------------------------------------------------------------
  // WAIT SERVICE
  // Every wait of the test sequences is served by one process, so that each call site stays a
  // few statements long in the compiled bench.
  localparam int W_CYCLES   = 0;
  localparam int W_RUN      = 1;
  localparam int W_STREAM   = 2;
  localparam int W_IDLE     = 3;
  localparam int W_R2T      = 4;
  localparam int W_RX_QUIET = 5;

  int         wait_kind;
  longint     wait_limit;
  bit         wait_done;
  bit [127:0] wait_result;
  event       wait_start;

  initial begin
    forever begin
      @(wait_start);
      serve_wait();
      wait_done = 1;
    end
  end

  task automatic serve_wait();
    longint stop;
    stop = cycle + wait_limit;
    if (stop > max_cycles - 20) stop = max_cycles - 20;
    case (wait_kind)
      W_CYCLES: repeat (wait_limit) @(negedge clk);
      W_RUN: while (phase != PH_RUN) @(negedge clk);
      W_STREAM: begin
        while (!stream_idle() && cycle < stop) @(negedge clk);
        if (!stream_idle()) fail("receive stream never drained");
      end
      W_IDLE: begin
        while (!bench_idle() && cycle < stop) @(negedge clk);
        if (!bench_idle()) begin
          fail($sformatf("bench not idle after %0d cycles: %0d items of work left in the model, stream idle %b",
                         wait_limit, model.outstanding_work(), stream_idle()));
          $display("  host: %0d bursts open, %0d responses queued; %0d R2Ts with the transmit engine", aw_open.size(),
                   b_queue_burst.size(), peer_queue.size());
          $display("  posts: %0d and %0d queued, %0d and %0d to generate, %0d and %0d slots held, desc_space %b",
                   stim.post_queue[0].size(), stim.post_queue[1].size(), stim.auto_post[0], stim.auto_post[1],
                   model.ring_held[0], model.ring_held[1], desc_space);
          model.report_outstanding();
        end
      end
      W_R2T: begin
        while (r2t_seen.size() == 0 && cycle < stop) @(negedge clk);
        if (r2t_seen.size() == 0) begin
          fail("expected R2T never came");
          wait_result = '0;
        end else begin
          wait_result = r2t_seen.pop_front();
        end
      end
      default: while (rx_offering) @(negedge clk);
    endcase
  endtask

  task automatic wait_for(int kind, longint limit);
    wait_kind = kind;
    wait_limit = limit;
    wait_done = 0;
    -> wait_start;
    wait (wait_done);
  endtask

  task automatic wait_cycles(int count);
    wait_for(W_CYCLES, count);
  endtask

  task automatic wait_until_run();
    wait_for(W_RUN, 0);
  endtask

  task automatic wait_stream(int limit = 200000);
    wait_for(W_STREAM, limit);
  endtask

  task automatic wait_idle(int limit = 200000);
    wait_for(W_IDLE, limit);
  endtask

  task automatic wait_r2t(output bit [127:0] d, input int limit = 2000);
    wait_for(W_R2T, limit);
    d = wait_result;
  endtask

  // Holds the receive stream still over the edge that samples a reset, whose beat may or may not
  // be taken, and goes on with it from the first cycle of the reset. A buffer posted at the
  // reset is on offer in its first cycles.
  task automatic apply_reset(bit engine, bit power, int length, bit with_bist = 0, int post_ring = -1);
    bit follow;
    rx_hold = 1;
    wait_for(W_RX_QUIET, 0);
    wait_for(W_CYCLES, 1);
    bist_en = with_bist;
    if (engine) rst_n = 0;
    if (power) por_n = 0;
    wait_for(W_CYCLES, 1);
    rx_hold = 0;
    follow = desc_follow;
    if (post_ring >= 0) begin
      desc_follow = 0;
      stim.post_buffer(post_ring, 4096);
      wait_for(W_CYCLES, 1);
    end
    desc_follow = follow;
    wait_for(W_CYCLES, post_ring >= 0 ? length - 2 : length - 1);
    rst_n = 1;
    por_n = 1;
    wait_for(W_CYCLES, 1);
    bist_en = 0;
  endtask

  task automatic power_on();
    rst_n = 0;
    por_n = 0;
    wait_cycles(20);
    rst_n = 1;
    por_n = 1;
    wait_until_run();
  endtask

  function automatic void defaults();
    rx_gap_pct = 0;
    stim.rx_pack_max = 3;
    stim.rx_random_order = 0;
    sq_ready_pct = 100;
    sq_hold = 0;
    sq_allow = -1;
    sq_plan.delete();
    cpl_ready_pct = 100;
    r2t_ready_pct = 100;
    r2t_ready_every = 0;
    stim.peer_pdu_min = 1024;
    stim.peer_pdu_max = 4096;
    stim.peer_pad_pct = 0;
    peer_delay = 0;
    b_latency_min = 4;
    b_latency_max = 40;
    bresp_error_pct = 0;
    awready_pct = 100;
    wready_pct = 100;
    awready_hold = 0;
    wready_hold = 0;
    desc_follow = 1;
    stim.misalign_mode = 1;
  endfunction

  function automatic real mean_spacing(longint log [$]);
    if (log.size() < 2) return 0.0;
    return real'(log[log.size() - 1] - log[0]) / real'(log.size() - 1);
  endfunction

  // Beats per cycle with data on offer, from the first H2CData header to the last beat, less a
  // margin at both ends.
  function automatic real rx_rate(int margin);
    longint offered;
    longint taken;
    int first;
    int stop;
    offered = 0;
    taken = 0;
    first = measure_first_data;
    stop = -1;
    foreach (rx_take_log[i]) begin
      if (rx_take_log[i]) stop = i;
    end
    if (first < 0) return 0.0;
    first += margin;
    stop -= margin;
    for (int i = first; i <= stop; i++) begin
      offered += rx_valid_log[i];
      taken += rx_take_log[i];
      if (rx_valid_log[i] && !rx_take_log[i]) begin
        if (offered - taken == 1) $display("bench: first rx_tready stall in the window at cycle %0d", measure_start + i + 1);
      end
    end
    $display("bench: %0d beats in %0d cycles with data on offer, cycles %0d to %0d", taken, offered,
             measure_start + first + 1, measure_start + stop + 1);
    if (offered == 0) return 0.0;
    return real'(taken) / real'(offered);
  endfunction

  task automatic start_rx_measure();
    rx_valid_log.delete();
    rx_take_log.delete();
    measure_start = cycle;
    measure_first_data = -1;
    measure_rx = 1;
  endtask

  `include "ntrx_tb_tests.svh"
  `include "ntrx_r2t_window.svh"

  initial begin
    model = new();
    stim = new(model);
    stim.whole_grant = $test$plusargs("whole_grant");
    cycle = 0;
    finished = 0;
    phase = PH_RUN;
    phase_edges = 0;
    ever_reset = 0;
    reset_power = 1;
    bist_sampled = 0;
    bist_ran = 0;
    check_bist_result = 0;
    expect_bist_fail = 0;
    resets_done = 0;
    rx_current = null;
    rx_offering = 0;
    rx_hold = 0;
    rx_gap_left = 0;
    rx_modeled = 0;
    rx_beats = 0;
    rx_beats_dropped = 0;
    rx_beats_in_reset = 0;
    rx_config_mark = 0;
    measure_rx = 0;
    measure_capsules = 0;
    measure_r2t = 0;
    latency_on = 0;
    latency_contended = 0;
    path_events = 0;
    por_low = 0;
    por_first = 0;
    por_release = 0;
    desc_offering = 0;
    desc_offer_wait = 0;
    desc_stalls = 0;
    desc_last_ring = 1;
    posts_taken = 0;
    posts_lost = 0;
    desc_blocked = 0;
    first_access_rx = 0;
    first_access_desc = 0;
    desc_space_low = '{0, 0};
    b_offering = 0;
    burst_count = 0;
    bursts_total = 0;
    host_beats = 0;
    old_beats_owed = 0;
    aw_offer_at_reset = 0;
    aw_owed_uncounted = 0;
    w_offer_at_reset = 0;
    first_w_after_reset = 0;
    aw_prev_offer = 0;
    w_prev_offer = 0;
    sq_prev_offer = 0;
    cpl_prev_offer = 0;
    r2t_prev_offer = 0;
    r2t_offer_start = 0;
    r2t_last_idle = 0;
    sq_taken = 0;
    records_taken = 0;
    foreach (peer_manual[c]) begin
      peer_manual[c] = 0;
      bresp_fail_r2to[c] = -1;
      latency_armed[c] = 0;
      conn_r2ts[c] = 0;
      conn_records[c] = 0;
    end
    watch_conn = -1;
    defaults();

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    // bad inputs of the count checks
    if (!$value$plusargs("uncounted_r2t=%d", uncounted_r2t_conn)) uncounted_r2t_conn = -1;
    if (!$value$plusargs("uncounted_record=%d", uncounted_record_conn)) uncounted_record_conn = -1;
    if (!$value$plusargs("error_limit=%d", model.error_limit)) model.error_limit = 10;
    void'($urandom(seed));
    stim.next_cccid = $urandom_range(40000, 0);
    stim.host_next = {4'h0, 20'($urandom_range(20'hFFFFF, 1)), 40'h0};
    max_cycles = 100000;

    // idle inputs
    por_n = 0;
    rst_n = 0;
    bist_en = 0;
    scan_en = 0;
    scan_in = 0;
    rx_tvalid = 0;
    rx_tdata = 0;
    rx_tkeep = 0;
    rx_tlast = 0;
    rx_tuser = 0;
    desc_valid = 0;
    desc_data = 0;
    sq_ready = 0;
    cpl_ready = 0;
    r2t_ready = 0;
    host_awready = 0;
    host_wready = 0;
    host_bvalid = 0;
    host_bid = 0;
    host_bresp = 0;

    $display("bench: test %s seed %0d period %0.3f ns", test, seed, period_ns);
    run_test();
    wait_idle();
    model.final_check();
    end_run();
  end

endmodule
