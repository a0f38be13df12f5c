`timescale 1ns/1ps
// Rate switches of the lane clock switch, with every phase of lane_clk measured
module rate_switch_tb;

  // The partition alone, or with RATE_SWITCH_TOP the top and its four
  // partitions. RATE_SWITCH_RTL takes the RTL's hierarchy for the probes.
`ifdef RATE_SWITCH_TOP
  localparam int PORTS = 4;
  localparam string LEVEL = "top";
`else
  localparam int PORTS = 1;
  localparam string LEVEL = "partition";
`endif
`ifdef RATE_SWITCH_RTL
  localparam string VIEW = "RTL";
`else
  localparam string VIEW = "netlist";
`endif

  localparam real NOC_PERIOD_NS = 1.0;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real HALF_PERIOD_A_NS = 1.0;
  localparam real HALF_PERIOD_B_NS = 2.0;
  localparam real STATUS_TIMEOUT_NS = 4000.0;
  localparam real STEADY_NS = 96.0;

  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h02;

  localparam int MODE_RUNNING = 0;
  localparam int MODE_AFTER = 1;
  localparam int MODE_BEFORE = 2;
  localparam int MODE_DURING = 3;
  localparam int MODE_AT_FALL = 4;
  localparam int MODES = 5;
  localparam string MODE_NAMES [MODES] = '{"running", "stopped after", "stopped before", "stopped during",
                                           "stopped at fall"};

  // Where the old source was when it halted, from its ICG enables
  localparam int HALT_NONE = 0;
  localparam int HALT_OLD_ENABLED = 1;
  localparam int HALT_OLD_OPEN = 2;
  localparam int HALT_BETWEEN = 3;
  localparam int HALT_NEW_ENABLED = 4;
  localparam int HALT_CLASSES = 5;

  typedef struct {
    int   mode;
    logic rest;
    real  offset;
  } setting_t;

  typedef struct {
    int      port;
    bit      half;
    setting_t setting;
    realtime min_high;
    realtime min_low;
    realtime register_high;
    realtime register_low;
    int      unknown;
    realtime switch_ns;
    int      halt_class;
    bit      pass;
    string   why;
  } result_t;

  real phase_limit_ns = 1.0;
  // With routed delays the clock path makes the high and low phases differ
  // by a few ps in steady running. The phase limit and the steady check at
  // each probe allow the distortion measured there before the first switch,
  // up to this bound.
  real distortion_limit_ns = 0.05;
  // After a switch, each probe may depart from the new half period by its
  // full-rate distortion and this much more.
  real steady_margin_ns = 0.001;
  realtime distortion [PORTS];
  realtime register_distortion [PORTS];
  string delays = "zero delay";
  // The enable flops answer some 0.25 ns after the source edge at the slow
  // corner, so runs with delays sample them later.
  real halt_sample_ns = 0.1;
  // Stops from the CONTROL write's data word on ring_in until after the new
  // branch is enabled at port 3 of the top, four ring nodes further on. The
  // step shares no period with the sources, so the stops fall at many phases.
  int during_steps = 74;
  real during_step_ns = 0.75;
  int at_fall_repeats = 8;
  setting_t settings [$];
  result_t results [$];
  int errors = 0;

  // Clocks and resets

  logic noc_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic noc_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic lane_rst_n = 1'b0;

  initial begin
    #0.001;
    forever begin
      noc_clk = 1'b1;
      #(NOC_PERIOD_NS / 2.0);
      noc_clk = 1'b0;
      #(NOC_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #0.3;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  bit   stop_a [PORTS];
  bit   stop_b [PORTS];
  logic rest_a [PORTS];
  logic rest_b [PORTS];
  wire  lane_clk_a [PORTS];
  wire  lane_clk_b [PORTS];
  wire  lane_clk [PORTS];
  wire  lane_register_clk [PORTS];
  wire  enable_a [PORTS];
  wire  enable_b [PORTS];
  wire  gated_a [PORTS];
  wire  gated_b [PORTS];

  // Ring

  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;
  logic [15:0] ring_words [$];
  bit          ring_busy = 1'b0;
  bit          write_sent [PORTS];

  // Design under test
  // The probes name the kit cells that the RTL places by name, which keep
  // their instance names through synthesis and layout. The lane register
  // probe is the clock pin of the switch_busy flop, a leaf of the lane_clk
  // tree, under the name that synthesis gives it. The RTL has no tree, so
  // its view takes lane_clk there.

`ifdef RATE_SWITCH_TOP
  wire [43:0] scan_out;

  ncb_top dut (
    .noc_clk          (noc_clk),
    .noc_rst_n        (noc_rst_n),
    .p0_noc_in_valid  (1'b0),
    .p0_noc_in_data   (128'h0),
    .p0_noc_in_vc     (3'h0),
    .p0_noc_in_last   (1'b0),
    .p0_noc_in_credit (),
    .p0_noc_out_valid (),
    .p0_noc_out_data  (),
    .p0_noc_out_vc    (),
    .p0_noc_out_last  (),
    .p0_noc_out_credit(8'h00),
    .p0_lane_clk_a    (lane_clk_a[0]),
    .p0_lane_clk_b    (lane_clk_b[0]),
    .p0_lane_rst_n    (lane_rst_n),
    .p0_lane_rx_data  (256'h0),
    .p0_lane_tx_data  (),
    .p1_noc_in_valid  (1'b0),
    .p1_noc_in_data   (128'h0),
    .p1_noc_in_vc     (3'h0),
    .p1_noc_in_last   (1'b0),
    .p1_noc_in_credit (),
    .p1_noc_out_valid (),
    .p1_noc_out_data  (),
    .p1_noc_out_vc    (),
    .p1_noc_out_last  (),
    .p1_noc_out_credit(8'h00),
    .p1_lane_clk_a    (lane_clk_a[1]),
    .p1_lane_clk_b    (lane_clk_b[1]),
    .p1_lane_rst_n    (lane_rst_n),
    .p1_lane_rx_data  (256'h0),
    .p1_lane_tx_data  (),
    .p2_noc_in_valid  (1'b0),
    .p2_noc_in_data   (128'h0),
    .p2_noc_in_vc     (3'h0),
    .p2_noc_in_last   (1'b0),
    .p2_noc_in_credit (),
    .p2_noc_out_valid (),
    .p2_noc_out_data  (),
    .p2_noc_out_vc    (),
    .p2_noc_out_last  (),
    .p2_noc_out_credit(8'h00),
    .p2_lane_clk_a    (lane_clk_a[2]),
    .p2_lane_clk_b    (lane_clk_b[2]),
    .p2_lane_rst_n    (lane_rst_n),
    .p2_lane_rx_data  (256'h0),
    .p2_lane_tx_data  (),
    .p3_noc_in_valid  (1'b0),
    .p3_noc_in_data   (128'h0),
    .p3_noc_in_vc     (3'h0),
    .p3_noc_in_last   (1'b0),
    .p3_noc_in_credit (),
    .p3_noc_out_valid (),
    .p3_noc_out_data  (),
    .p3_noc_out_vc    (),
    .p3_noc_out_last  (),
    .p3_noc_out_credit(8'h00),
    .p3_lane_clk_a    (lane_clk_a[3]),
    .p3_lane_clk_b    (lane_clk_b[3]),
    .p3_lane_rst_n    (lane_rst_n),
    .p3_lane_rx_data  (256'h0),
    .p3_lane_tx_data  (),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_clk         (1'b0),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (44'h0),
    .scan_out         (scan_out)
  );

  // Flattened netlist names, or with RATE_SWITCH_RTL the RTL's hierarchy
`ifdef RATE_SWITCH_RTL
  assign lane_clk[0] = dut.u_port0.u_clock_switch.u_merge.Y;
  assign lane_clk[1] = dut.u_port1.u_clock_switch.u_merge.Y;
  assign lane_clk[2] = dut.u_port2.u_clock_switch.u_merge.Y;
  assign lane_clk[3] = dut.u_port3.u_clock_switch.u_merge.Y;
  assign lane_register_clk[0] = dut.u_port0.u_clock_switch.lane_clk;
  assign lane_register_clk[1] = dut.u_port1.u_clock_switch.lane_clk;
  assign lane_register_clk[2] = dut.u_port2.u_clock_switch.lane_clk;
  assign lane_register_clk[3] = dut.u_port3.u_clock_switch.lane_clk;
  assign enable_a[0] = dut.u_port0.u_clock_switch.u_gate_a.u_icg.ENA;
  assign enable_a[1] = dut.u_port1.u_clock_switch.u_gate_a.u_icg.ENA;
  assign enable_a[2] = dut.u_port2.u_clock_switch.u_gate_a.u_icg.ENA;
  assign enable_a[3] = dut.u_port3.u_clock_switch.u_gate_a.u_icg.ENA;
  assign enable_b[0] = dut.u_port0.u_clock_switch.u_gate_b.u_icg.ENA;
  assign enable_b[1] = dut.u_port1.u_clock_switch.u_gate_b.u_icg.ENA;
  assign enable_b[2] = dut.u_port2.u_clock_switch.u_gate_b.u_icg.ENA;
  assign enable_b[3] = dut.u_port3.u_clock_switch.u_gate_b.u_icg.ENA;
  assign gated_a[0] = dut.u_port0.u_clock_switch.u_gate_a.u_icg.GCLK;
  assign gated_a[1] = dut.u_port1.u_clock_switch.u_gate_a.u_icg.GCLK;
  assign gated_a[2] = dut.u_port2.u_clock_switch.u_gate_a.u_icg.GCLK;
  assign gated_a[3] = dut.u_port3.u_clock_switch.u_gate_a.u_icg.GCLK;
  assign gated_b[0] = dut.u_port0.u_clock_switch.u_gate_b.u_icg.GCLK;
  assign gated_b[1] = dut.u_port1.u_clock_switch.u_gate_b.u_icg.GCLK;
  assign gated_b[2] = dut.u_port2.u_clock_switch.u_gate_b.u_icg.GCLK;
  assign gated_b[3] = dut.u_port3.u_clock_switch.u_gate_b.u_icg.GCLK;
`else
  assign lane_clk[0] = dut.u_port0.\u_clock_switch.u_merge .Y;
  assign lane_clk[1] = dut.u_port1.\u_clock_switch.u_merge .Y;
  assign lane_clk[2] = dut.u_port2.\u_clock_switch.u_merge .Y;
  assign lane_clk[3] = dut.u_port3.\u_clock_switch.u_merge .Y;
  assign lane_register_clk[0] = dut.u_port0.\u_clock_switch.switch_busy$_DFF_P_ .CLK;
  assign lane_register_clk[1] = dut.u_port1.\u_clock_switch.switch_busy$_DFF_P_ .CLK;
  assign lane_register_clk[2] = dut.u_port2.\u_clock_switch.switch_busy$_DFF_P_ .CLK;
  assign lane_register_clk[3] = dut.u_port3.\u_clock_switch.switch_busy$_DFF_P_ .CLK;
  assign enable_a[0] = dut.u_port0.\u_clock_switch.u_gate_a.u_icg .ENA;
  assign enable_a[1] = dut.u_port1.\u_clock_switch.u_gate_a.u_icg .ENA;
  assign enable_a[2] = dut.u_port2.\u_clock_switch.u_gate_a.u_icg .ENA;
  assign enable_a[3] = dut.u_port3.\u_clock_switch.u_gate_a.u_icg .ENA;
  assign enable_b[0] = dut.u_port0.\u_clock_switch.u_gate_b.u_icg .ENA;
  assign enable_b[1] = dut.u_port1.\u_clock_switch.u_gate_b.u_icg .ENA;
  assign enable_b[2] = dut.u_port2.\u_clock_switch.u_gate_b.u_icg .ENA;
  assign enable_b[3] = dut.u_port3.\u_clock_switch.u_gate_b.u_icg .ENA;
  assign gated_a[0] = dut.u_port0.\u_clock_switch.u_gate_a.u_icg .GCLK;
  assign gated_a[1] = dut.u_port1.\u_clock_switch.u_gate_a.u_icg .GCLK;
  assign gated_a[2] = dut.u_port2.\u_clock_switch.u_gate_a.u_icg .GCLK;
  assign gated_a[3] = dut.u_port3.\u_clock_switch.u_gate_a.u_icg .GCLK;
  assign gated_b[0] = dut.u_port0.\u_clock_switch.u_gate_b.u_icg .GCLK;
  assign gated_b[1] = dut.u_port1.\u_clock_switch.u_gate_b.u_icg .GCLK;
  assign gated_b[2] = dut.u_port2.\u_clock_switch.u_gate_b.u_icg .GCLK;
  assign gated_b[3] = dut.u_port3.\u_clock_switch.u_gate_b.u_icg .GCLK;
`endif

  function automatic int port_hops(int port);
    return port + 1;
  endfunction
`else
  wire [7:0] scan_out;

  ncb_port dut (
    .lane_clk_a     (lane_clk_a[0]),
    .lane_clk_b     (lane_clk_b[0]),
    .lane_rst_n     (lane_rst_n),
    .lane_rx_data   (256'h0),
    .lane_tx_data   (),
    .noc_clk        (noc_clk),
    .noc_rst_n      (noc_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_clk       (1'b0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .port_rst       (),
    .link_up        (),
    .rx_valid       (),
    .rx_ready       (1'b0),
    .rx_restart     (),
    .rx_count       (),
    .rx_data        (),
    .rx_vc          (),
    .rx_last        (),
    .rx_ack         (),
    .rx_credit      (),
    .rx_epoch       (),
    .replay_epoch   (),
    .replay_seq     (),
    .replay_restart (),
    .tx_valid       (1'b0),
    .tx_ready       (),
    .tx_count       (2'h0),
    .tx_data        (384'h0),
    .tx_vc          (9'h0),
    .tx_last        (3'h0),
    .tx_seq         (10'h0),
    .tx_epoch       (2'h0),
    .deq_valid      (1'b0),
    .deq_vc         (3'h0)
  );

`ifdef RATE_SWITCH_RTL
  assign lane_clk[0] = dut.u_clock_switch.u_merge.Y;
  assign lane_register_clk[0] = dut.u_clock_switch.lane_clk;
  assign enable_a[0] = dut.u_clock_switch.u_gate_a.u_icg.ENA;
  assign enable_b[0] = dut.u_clock_switch.u_gate_b.u_icg.ENA;
  assign gated_a[0] = dut.u_clock_switch.u_gate_a.u_icg.GCLK;
  assign gated_b[0] = dut.u_clock_switch.u_gate_b.u_icg.GCLK;
`else
  assign lane_clk[0] = dut.\u_clock_switch.u_merge .Y;
  assign lane_register_clk[0] = dut.\u_clock_switch.switch_busy$_DFF_P_ .CLK;
  assign enable_a[0] = dut.\u_clock_switch.u_gate_a.u_icg .ENA;
  assign enable_b[0] = dut.\u_clock_switch.u_gate_b.u_icg .ENA;
  assign gated_a[0] = dut.\u_clock_switch.u_gate_a.u_icg .GCLK;
  assign gated_b[0] = dut.\u_clock_switch.u_gate_b.u_icg .GCLK;
`endif

  // Alone, the partition's node is the first on the ring
  function automatic int port_hops(int port);
    return 0;
  endfunction
`endif

  // Ring access, one request at a time

  always @(negedge ring_clk) begin
    if (ring_rst_n && ring_out_valid === 1'b1)
      ring_words.push_back(ring_out_data);
  end

  task automatic ring_access(input int port, input logic [1:0] op, input logic [7:0] address,
                             input logic [15:0] data, output logic [15:0] value);
    logic [15:0] header;
    while (ring_busy)
      @(negedge ring_clk);
    ring_busy = 1'b1;
    ring_words.delete();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {op, 3'(port_hops(port)), 3'b000, address};
    @(negedge ring_clk);
    ring_in_data = data;
    if (op == 2'd1)
      write_sent[port] = 1'b1;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    for (int cycle = 0; cycle < 64 && ring_words.size() < 2; cycle++)
      @(negedge ring_clk);
    ring_busy = 1'b0;
    value = 'x;
    if (ring_words.size() < 2) begin
      errors++;
      $display("ERROR p%0d: no ring response to op %0d address %02h", port, op, address);
      return;
    end
    header = ring_words.pop_front();
    value = ring_words.pop_front();
    if (header !== {op | 2'b10, 3'b000, 3'b000, address}) begin
      errors++;
      $display("ERROR p%0d: ring response header %04h to op %0d address %02h", port, header, op, address);
    end
  endtask

  task automatic read_status(input int port, output logic [15:0] value);
    ring_access(port, 2'd0, REG_STATUS, 16'h0000, value);
  endtask

  task automatic write_control(input int port, input bit half);
    logic [15:0] value;
    ring_access(port, 2'd1, REG_CONTROL, {14'h0, 1'b1, half}, value);
    if (value !== {14'h0, 1'b1, half}) begin
      errors++;
      $display("ERROR p%0d: CONTROL write answered %04h", port, value);
    end
  endtask

  // One switch controller per port

  bit bench_ready = 1'b0;
  bit port_done [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    rate_switch_source #(
      .HALF_PERIOD_NS (HALF_PERIOD_A_NS),
      .PHASE_NS       (0.25 * p)
    ) u_source_a (
      .stop (stop_a[p]),
      .rest (rest_a[p]),
      .clk  (lane_clk_a[p])
    );

    rate_switch_source #(
      .HALF_PERIOD_NS (HALF_PERIOD_B_NS),
      .PHASE_NS       (0.5 + 0.75 * p)
    ) u_source_b (
      .stop (stop_b[p]),
      .rest (rest_b[p]),
      .clk  (lane_clk_b[p])
    );

    rate_switch_monitor u_window (.clk (lane_clk[p]));
    rate_switch_monitor u_steady (.clk (lane_clk[p]));
    rate_switch_monitor u_register_window (.clk (lane_register_clk[p]));
    rate_switch_monitor u_register_steady (.clk (lane_register_clk[p]));

    logic halt_enable_a;
    logic halt_enable_b;
    logic halt_gated_a;
    logic halt_gated_b;

    // Sampled just after the halting edge, so that an enable flop clocked by
    // that edge shows its new value
    always @(posedge u_source_a.halted) begin
      #(halt_sample_ns);
      halt_enable_a = enable_a[p];
      halt_enable_b = enable_b[p];
      halt_gated_a = gated_a[p];
      halt_gated_b = gated_b[p];
    end

    always @(posedge u_source_b.halted) begin
      #(halt_sample_ns);
      halt_enable_a = enable_a[p];
      halt_enable_b = enable_b[p];
      halt_gated_a = gated_a[p];
      halt_gated_b = gated_b[p];
    end

    // Steady full rate before the first switch
    task automatic measure_distortion();
      u_steady.start();
      u_register_steady.start();
      #(STEADY_NS);
      u_steady.stop();
      u_register_steady.stop();
      distortion[p] = u_steady.departure(HALF_PERIOD_A_NS);
      register_distortion[p] = u_register_steady.departure(HALF_PERIOD_A_NS);
      if (distortion[p] < 0.0)
        distortion[p] = 0.0;
      if (register_distortion[p] < 0.0)
        register_distortion[p] = 0.0;
      $display("p%0d steady full rate: switch output %s; register %s", p, u_steady.summary(),
               u_register_steady.summary());
      if (!u_steady.steady_at(HALF_PERIOD_A_NS, distortion_limit_ns)
          || !u_register_steady.steady_at(HALF_PERIOD_A_NS, distortion_limit_ns)) begin
        errors++;
        $display("ERROR p%0d: lane_clk at full rate departs from %0.3f ns by more than %0.3f ns before the switches",
                 p, HALF_PERIOD_A_NS, distortion_limit_ns);
      end
    endtask

    task automatic stop_old(input bit half, input logic rest);
      if (half) begin
        rest_a[p] = rest;
        stop_a[p] = 1'b1;
      end else begin
        rest_b[p] = rest;
        stop_b[p] = 1'b1;
      end
    endtask

    task automatic wait_halted(input bit half);
      realtime limit;
      limit = $realtime + 20.0;
      while (!(half ? u_source_a.halted : u_source_b.halted) && $realtime < limit)
        #0.25;
    endtask

    // Restart both sources and wait until the switch no longer counts either
    // as stopped, so that each switch starts from two running sources.
    task automatic resume_sources(output bit ready);
      logic [15:0] status;
      realtime limit;
      stop_a[p] = 1'b0;
      stop_b[p] = 1'b0;
      limit = $realtime + STATUS_TIMEOUT_NS;
      ready = 1'b0;
      while (!ready && $realtime < limit) begin
        read_status(p, status);
        ready = status[8:7] === 2'b00;
      end
      #200.0;
    endtask

    task automatic switch_rate(input bit half, input setting_t setting);
      result_t     result;
      logic [15:0] status;
      realtime     write_at;
      realtime     limit;
      realtime     expected;
      bit          ready;
      string       why;

      result.port = p;
      result.half = half;
      result.setting = setting;
      result.halt_class = HALT_NONE;
      result.switch_ns = -1.0;
      why = "";
      u_window.start();
      u_register_window.start();

      resume_sources(ready);
      if (!ready)
        why = {why, " sources not running before the switch;"};

      if (setting.mode == MODE_BEFORE) begin
        stop_old(half, setting.rest);
        wait_halted(half);
        #40.0;
      end

      // Rate write, with the stop at a fixed time after the data word
      write_sent[p] = 1'b0;
      halt_enable_a = 1'bx;
      halt_enable_b = 1'bx;
      halt_gated_a = 1'bx;
      halt_gated_b = 1'bx;
      fork
        write_control(p, half);
        begin
          wait (write_sent[p]);
          write_at = $realtime;
          if (setting.mode == MODE_DURING) begin
            #(setting.offset);
            stop_old(half, setting.rest);
          end
        end
      join_none

      // The old source stops right at the edge that clears its branch's
      // enable, before the ICG latch has had a low phase to take the 0
      // The outer fork keeps the disable away from the ring write.
      if (setting.mode == MODE_AT_FALL) begin
        fork
          begin
            fork
              if (half)
                @(negedge enable_a[p]);
              else
                @(negedge enable_b[p]);
              #(STATUS_TIMEOUT_NS);
            join_any
            disable fork;
          end
        join
        stop_old(half, setting.rest);
      end
      wait fork;

      // Poll STATUS[0]
      limit = $realtime + STATUS_TIMEOUT_NS;
      status = 'x;
      while ($realtime < limit) begin
        read_status(p, status);
        if (status[0] === half)
          break;
      end
      if (status[0] === half)
        result.switch_ns = $realtime - write_at;
      else
        why = $sformatf("%s STATUS %04h never showed the %s source;", why, status, half ? "b" : "a");

      if (setting.mode == MODE_AFTER)
        stop_old(half, setting.rest);

      // Long enough for a stopped source's release
      #400.0;

      if (setting.mode == MODE_DURING || setting.mode == MODE_AT_FALL) begin
        wait_halted(half);
        if (half ? halt_enable_a === 1'b1 : halt_enable_b === 1'b1)
          result.halt_class = HALT_OLD_ENABLED;
        else if (half ? halt_enable_b === 1'b1 : halt_enable_a === 1'b1)
          result.halt_class = HALT_NEW_ENABLED;
        else if (half ? halt_gated_a === 1'b1 : halt_gated_b === 1'b1)
          result.halt_class = HALT_OLD_OPEN;
        else if (halt_enable_a === 1'b0 && halt_enable_b === 1'b0)
          result.halt_class = HALT_BETWEEN;
      end

      // Steady new rate
      expected = half ? HALF_PERIOD_B_NS : HALF_PERIOD_A_NS;
      u_steady.start();
      u_register_steady.start();
      #(STEADY_NS);
      u_steady.stop();
      u_register_steady.stop();
      if (!u_steady.steady_at(expected, distortion[p] + steady_margin_ns))
        why = $sformatf("%s lane_clk not steady at the new rate (%s);", why, u_steady.summary());
      if (!u_register_steady.steady_at(expected, register_distortion[p] + steady_margin_ns))
        why = $sformatf("%s lane register clock not steady at the new rate (%s);", why,
                        u_register_steady.summary());

      read_status(p, status);
      if (status[2:0] !== (half ? 3'b101 : 3'b010))
        why = $sformatf("%s STATUS %04h at the end;", why, status);

      u_window.stop();
      u_register_window.stop();
      result.min_high = u_window.min_high;
      result.min_low = u_window.min_low;
      result.register_high = u_register_window.min_high;
      result.register_low = u_register_window.min_low;
      result.unknown = u_window.unknown + u_register_window.unknown;
      if (u_window.unknown > 0)
        why = $sformatf("%s %0d unknown values on lane_clk;", why, u_window.unknown);
      if (u_register_window.unknown > 0)
        why = $sformatf("%s %0d unknown values at the lane register;", why, u_register_window.unknown);
      if (u_window.shortest() < phase_limit_ns - distortion[p] - 0.0005)
        why = $sformatf("%s phase of %0.3f ns under %0.3f ns (high %0.3f, low %0.3f);", why,
                        u_window.shortest(), phase_limit_ns - distortion[p], u_window.min_high, u_window.min_low);
      if (u_register_window.shortest() < phase_limit_ns - register_distortion[p] - 0.0005)
        why = $sformatf("%s phase of %0.3f ns under %0.3f ns at the lane register (high %0.3f, low %0.3f);", why,
                        u_register_window.shortest(), phase_limit_ns - register_distortion[p],
                        u_register_window.min_high, u_register_window.min_low);

      result.pass = why == "";
      result.why = why;
      if (!result.pass)
        errors++;
      results.push_back(result);
      $display("%0.1f ns p%0d %s %s rest %b offset %0.2f: high >= %0.3f, low >= %0.3f ns, register %0.3f, %0.3f ns, STATUS after %0.1f ns, halt %0d: %s%s",
               $realtime, p, half ? "full->half" : "half->full", MODE_NAMES[setting.mode], setting.rest,
               setting.offset, result.min_high, result.min_low, result.register_high, result.register_low,
               result.switch_ns, result.halt_class, result.pass ? "pass" : "FAIL", why);
    endtask

    initial begin
      stop_a[p] = 1'b0;
      stop_b[p] = 1'b0;
      rest_a[p] = 1'b0;
      rest_b[p] = 1'b0;
      write_sent[p] = 1'b0;
      port_done[p] = 1'b0;
      wait (bench_ready);
      measure_distortion();
      foreach (settings[i]) begin
        switch_rate(1'b1, settings[i]);
        switch_rate(1'b0, settings[i]);
      end
      port_done[p] = 1'b1;
    end
  end

  // Summary

  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  function automatic string class_text(int counts [HALT_CLASSES]);
    return $sformatf("old enabled %0d, old open with its enable low %0d, between %0d, new enabled %0d, unclassified %0d",
                     counts[HALT_OLD_ENABLED], counts[HALT_OLD_OPEN], counts[HALT_BETWEEN],
                     counts[HALT_NEW_ENABLED], counts[HALT_NONE]);
  endfunction

  task automatic print_table();
    int      passed;
    int      failed;
    int      count;
    int      good;
    realtime high;
    realtime low;
    realtime register_high;
    realtime register_low;
    realtime slowest;
    realtime shortest;
    realtime register_shortest;
    int      classes [HALT_CLASSES];
    passed = 0;
    failed = 0;
    $display("");
    $display("Rate switches on the %s %s, %s, phase limit %0.3f ns", LEVEL, VIEW, delays, phase_limit_ns);
    for (int port = 0; port < PORTS; port++)
      $display("p%0d duty distortion at full rate before the switches: %0.3f ns at the switch output, %0.3f ns at the lane register",
               port, distortion[port], register_distortion[port]);
    $display("port  direction   old source      rest  switches  pass  min high  min low  reg high  reg low  STATUS after");
    for (int port = 0; port < PORTS; port++)
      for (int direction = 1; direction >= 0; direction--)
        for (int mode = 0; mode < MODES; mode++)
          for (int rest = 0; rest < 2; rest++) begin
            count = 0;
            good = 0;
            high = 1.0e9;
            low = 1.0e9;
            register_high = 1.0e9;
            register_low = 1.0e9;
            slowest = 0.0;
            foreach (results[i])
              if (results[i].port == port && results[i].half == direction && results[i].setting.mode == mode
                  && results[i].setting.rest == rest) begin
                count++;
                good += results[i].pass;
                if (results[i].min_high < high)
                  high = results[i].min_high;
                if (results[i].min_low < low)
                  low = results[i].min_low;
                if (results[i].register_high < register_high)
                  register_high = results[i].register_high;
                if (results[i].register_low < register_low)
                  register_low = results[i].register_low;
                if (results[i].switch_ns > slowest || results[i].switch_ns < 0.0)
                  slowest = results[i].switch_ns < 0.0 || slowest < 0.0 ? -1.0 : results[i].switch_ns;
              end
            if (count > 0)
              $display("p%0d    %s  %s  %s     %5d  %4d  %8.3f  %7.3f  %8.3f  %7.3f  %9.1f ns", port,
                       direction ? "full->half" : "half->full", pad(MODE_NAMES[mode], 14),
                       mode == MODE_RUNNING ? "-" : $sformatf("%0d", rest), count, good, high, low,
                       register_high, register_low, slowest);
          end

    // The stops during the switch must land both before and after the old
    // branch's enable has fallen, and a stop at that fall resting high must
    // leave the old branch open with its enable already low.
    $display("");
    $display("Where the old source halted, by the ICG enables and outputs");
    for (int port = 0; port < PORTS; port++)
      for (int direction = 1; direction >= 0; direction--)
        for (int mode = MODE_DURING; mode <= MODE_AT_FALL; mode++)
          for (int rest = 0; rest < 2; rest++) begin
            classes = '{0, 0, 0, 0, 0};
            foreach (results[i])
              if (results[i].port == port && results[i].half == direction
                  && results[i].setting.mode == mode && results[i].setting.rest == rest)
                classes[results[i].halt_class]++;
            $display("p%0d %s %s rest %0d: %s", port, direction ? "full->half" : "half->full",
                     MODE_NAMES[mode], rest, class_text(classes));
            if (mode == MODE_DURING && (classes[HALT_OLD_ENABLED] == 0 || classes[HALT_BETWEEN] == 0)) begin
              errors++;
              $display("ERROR p%0d %s rest %0d: the stops did not reach both the old branch enabled and both branches off",
                       port, direction ? "full->half" : "half->full", rest);
            end
            if (mode == MODE_AT_FALL && rest == 1 && at_fall_repeats > 0 && classes[HALT_OLD_OPEN] == 0) begin
              errors++;
              $display("ERROR p%0d %s: no stop at the enable's fall left the old branch open", port,
                       direction ? "full->half" : "half->full");
            end
          end

    shortest = 1.0e9;
    register_shortest = 1.0e9;
    foreach (results[i]) begin
      if (results[i].pass)
        passed++;
      else
        failed++;
      shortest = results[i].min_high < shortest ? results[i].min_high : shortest;
      shortest = results[i].min_low < shortest ? results[i].min_low : shortest;
      register_shortest = results[i].register_high < register_shortest ? results[i].register_high : register_shortest;
      register_shortest = results[i].register_low < register_shortest ? results[i].register_low : register_shortest;
    end
    $display("");
    $display("shortest phase in the switch windows: %0.3f ns at the switch output, %0.3f ns at the lane register",
             shortest, register_shortest);
    $display("rate switches: %0d passed, %0d failed", passed, failed);
  endtask

  // Main sequence

  initial begin
    bit    all_done;
    string corner;
    void'($value$plusargs("phase_limit_ns=%f", phase_limit_ns));
    void'($value$plusargs("distortion_limit_ns=%f", distortion_limit_ns));
    void'($value$plusargs("steady_margin_ns=%f", steady_margin_ns));
    void'($value$plusargs("halt_sample_ns=%f", halt_sample_ns));
    if ($value$plusargs("sdf_corner=%s", corner))
      delays = {"routed delays at the ", corner, " corner"};
    void'($value$plusargs("during_steps=%d", during_steps));
    void'($value$plusargs("during_step_ns=%f", during_step_ns));
    void'($value$plusargs("at_fall_repeats=%d", at_fall_repeats));

    settings.push_back('{MODE_RUNNING, 1'b0, 0.0});
    for (int rest = 0; rest < 2; rest++) begin
      settings.push_back('{MODE_AFTER, rest[0], 0.0});
      settings.push_back('{MODE_BEFORE, rest[0], 0.0});
      for (int step = 0; step < during_steps; step++)
        settings.push_back('{MODE_DURING, rest[0], step * during_step_ns});
      for (int repeat_index = 0; repeat_index < at_fall_repeats; repeat_index++)
        settings.push_back('{MODE_AT_FALL, rest[0], 0.0});
    end

    #20.0;
    noc_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    #3.0;
    ring_rst_n = 1'b1;
    #300.0;
    bench_ready = 1'b1;

    all_done = 1'b0;
    while (!all_done) begin
      #100.0;
      all_done = 1'b1;
      for (int port = 0; port < PORTS; port++)
        if (!port_done[port])
          all_done = 1'b0;
    end

    print_table();
    if (errors == 0 && results.size() == PORTS * 2 * settings.size()) begin
      $display("RATE SWITCH PASS");
    end else begin
      $display("RATE SWITCH FAIL: %0d errors, %0d of %0d switches recorded", errors, results.size(),
               PORTS * 2 * settings.size());
      $error("rate switch check failed");
    end
    $finish;
  end

endmodule
