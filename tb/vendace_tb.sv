module vendace_tb;

  import vendace_pkg::*;
  import vendace_model_pkg::*;

  localparam real BUS_PERIOD = 20.0;

  // answers a bus transfer may get
  localparam int EXPECT_MODEL = -1;
  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_EITHER = 2;

  // hit amplitudes against the standard thresholds (seed 300, neighbour 40)
  localparam int SEED_LOW = 420;
  localparam int SEED_HIGH = 520;
  localparam int MEMBER_LOW = 180;
  localparam int MEMBER_HIGH = 240;

  // clocks and resets
  real core_period = 8.8;
  real bus_phase = 3.0;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic hresetn = 1'b1;

  // raw streams
  logic [79:0] r_raw_data = '0;
  logic        r_raw_valid = 1'b0;
  logic        r_raw_hdr = 1'b0;
  logic [11:0] r_raw_tag = '0;
  logic [79:0] phi_raw_data = '0;
  logic        phi_raw_valid = 1'b0;
  logic        phi_raw_hdr = 1'b0;
  logic [11:0] phi_raw_tag = '0;

  // space points
  logic [63:0] sp_data;
  logic        sp_valid;
  logic        sp_ready = 1'b0;

  // bus, with a second slave that can stretch hready
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        other_active = 1'b0;
  logic        other_ready = 1'b1;

  // Writes made inside class methods do not wake the design's combinational logic under Verilator, so the bus
  // signals and scan_mode that the bench class drives reach the design through copies made by a module process.
  // Every such write lands at most 0.5 ns after an hclk edge, and the copies follow 0.1 ns later.
  logic        hsel_pin = 1'b0;
  logic [15:0] haddr_pin = '0;
  logic [1:0]  htrans_pin = 2'b00;
  logic        hwrite_pin = 1'b0;
  logic [2:0]  hsize_pin = 3'd2;
  logic [31:0] hwdata_pin = '0;
  logic        other_active_pin = 1'b0;
  logic        other_ready_pin = 1'b1;
  logic        scan_mode_pin = 1'b0;

  initial begin
    forever begin
      @(hclk);
      #0.6;
      hsel_pin = hsel;
      haddr_pin = haddr;
      htrans_pin = htrans;
      hwrite_pin = hwrite;
      hsize_pin = hsize;
      hwdata_pin = hwdata;
      other_active_pin = other_active;
      other_ready_pin = other_ready;
      scan_mode_pin = scan_mode;
    end
  end

  // a process, not a continuous assignment, so that the design sees hready settle before the hclk edge
  always @(other_active_pin or other_ready_pin or hreadyout)
    hready = other_active_pin ? other_ready_pin : hreadyout;

  // scan held in functional mode, except for the scan_mode checks in the bus run
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  vendace dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .r_raw_data    (r_raw_data),
    .r_raw_valid   (r_raw_valid),
    .r_raw_hdr     (r_raw_hdr),
    .r_raw_tag     (r_raw_tag),
    .phi_raw_data  (phi_raw_data),
    .phi_raw_valid (phi_raw_valid),
    .phi_raw_hdr   (phi_raw_hdr),
    .phi_raw_tag   (phi_raw_tag),
    .sp_data       (sp_data),
    .sp_valid      (sp_valid),
    .sp_ready      (sp_ready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel_pin),
    .haddr         (haddr_pin),
    .htrans        (htrans_pin),
    .hwrite        (hwrite_pin),
    .hsize         (hsize_pin),
    .hwdata        (hwdata_pin),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode_pin),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  class planned_event;
    int sensor;
    logic [11:0] tag;
    int raw[STRIPS];
    bit gap[WORDS];

    function new(int sensor_index, logic [11:0] tag_value);
      sensor = sensor_index;
      tag = tag_value;
      foreach (raw[strip])
        raw[strip] = 0;
      foreach (gap[word])
        gap[word] = 0;
    endfunction
  endclass

  typedef struct packed {
    logic        valid;
    logic        header;
    logic [11:0] tag;
    logic [79:0] data;
  } stream_word_t;

  vendace_model model;
  string test_name = "workload";
  int unsigned seed_value = 1;
  realtime watchdog_ns = 4.0e6;

  longint core_cycle = 0;
  longint bus_cycle = 0;
  longint core_release_cycle = 0;
  realtime core_reset_time = 0.0;
  longint last_input_cycle = 0;
  longint last_point_cycle = 0;
  bit core_judge = 1'b0;
  bit bus_judge = 1'b0;
  bit core_reset_edge = 1'b0;
  bit bus_reset_edge = 1'b0;
  int core_reset_edges = 0;

  int pedestal[2][STRIPS];
  int threshold[2][STRIPS];
  // words wait under the cycle in which the block samples them, and a cycle without a word is idle
  class raw_stream;
    stream_word_t words[longint];
    longint next_cycle = 0;
  endclass

  raw_stream streams[2];

  // clocks, hclk at a random phase
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    bus_phase = 1.0 + $urandom_range(17);
    #(bus_phase);
    forever #(BUS_PERIOD / 2.0) hclk = ~hclk;
  end

  // cycle counts and reset edges
  initial begin
    forever begin
      @(posedge core_clk);
      core_cycle++;
      core_reset_edge = !core_rst_n;
      if (!core_rst_n) begin
        core_reset_edges++;
        if (core_reset_edges >= 2)
          core_judge = 1'b1;
      end else begin
        core_reset_edges = 0;
      end
    end
  end

  initial begin
    forever begin
      @(posedge hclk);
      bus_cycle++;
      bus_reset_edge = !hresetn;
      if (!hresetn)
        bus_judge = 1'b1;
    end
  end

  always @(negedge core_rst_n) begin
    core_reset_time = $realtime;
    if (model != null)
      model.core_reset(core_cycle);
  end

  always @(posedge core_rst_n) begin
    core_reset_time = $realtime;
    core_release_cycle = core_cycle;
  end

  // raw stream drivers; the model sees each word as the block samples it
  function automatic stream_word_t idle_word();
    stream_word_t word;
    word.valid = 1'b0;
    word.header = 1'b0;
    word.tag = 12'($urandom);
    word.data = {16'($urandom), 32'($urandom), 32'($urandom)};
    return word;
  endfunction

  initial begin
    stream_word_t word;
    streams[SENSOR_R] = new();
    streams[SENSOR_PHI] = new();
    forever begin
      @(negedge core_clk);
      for (int sensor = 0; sensor < 2; sensor++) begin
        if (streams[sensor].words.exists(core_cycle + 1)) begin
          word = streams[sensor].words[core_cycle + 1];
          streams[sensor].words.delete(core_cycle + 1);
        end else begin
          word = idle_word();
        end
        if (sensor == SENSOR_R) begin
          r_raw_valid = word.valid;
          r_raw_hdr = word.header;
          r_raw_tag = word.tag;
          r_raw_data = word.data;
        end else begin
          phi_raw_valid = word.valid;
          phi_raw_hdr = word.header;
          phi_raw_tag = word.tag;
          phi_raw_data = word.data;
        end
        if (word.valid)
          last_input_cycle = core_cycle + 1;
        if (core_rst_n === 1'b1 && model != null)
          model.raw_word(sensor, core_cycle + 1, word.valid, word.header, word.tag, word.data);
      end
    end
  end

  // sp_ready: 0 always high, 1 random, 2 held low, 3 high one cycle in three
  int ready_mode = 0;
  int ready_percent = 50;

  initial begin
    forever begin
      @(negedge core_clk);
      case (ready_mode)
        0: sp_ready = 1'b1;
        1: sp_ready = $urandom_range(99) < ready_percent;
        3: sp_ready = core_cycle % 3 == 0;
        default: sp_ready = 1'b0;
      endcase
    end
  end

  // space point output, judged in every cycle
  logic [63:0] last_point = '0;
  logic [63:0] waiting_point = '0;
  bit point_waiting = 1'b0;

  initial begin
    forever begin
      @(negedge core_clk);
      #0.6;
      if (!core_judge)
        continue;
      if (core_rst_n !== 1'b1 || core_reset_edge) begin
        if (sp_valid !== 1'b0)
          fail($sformatf("sp_valid is %b during the core reset at cycle %0d", sp_valid, core_cycle));
        if (core_reset_edge && sp_data !== 64'd0)
          fail($sformatf("sp_data is %h during the core reset", sp_data));
        last_point = '0;
        point_waiting = 1'b0;
        continue;
      end
      if (sp_valid !== 1'b0 && sp_valid !== 1'b1)
        fail($sformatf("sp_valid is %b at cycle %0d", sp_valid, core_cycle));
      if (point_waiting && sp_valid !== 1'b1)
        fail($sformatf("sp_valid fell at cycle %0d before point %h was taken", core_cycle, waiting_point));
      if (point_waiting && sp_data !== waiting_point)
        fail($sformatf("sp_data changed from %h to %h at cycle %0d before it was taken", waiting_point, sp_data,
                       core_cycle));
      if (sp_valid === 1'b0 && sp_data !== last_point)
        fail($sformatf("sp_data is %h with sp_valid low at cycle %0d, the last point was %h", sp_data, core_cycle,
                       last_point));
      if (sp_valid === 1'b1 && sp_ready) begin
        model.space_point(sp_data, core_cycle);
        last_point = sp_data;
        last_point_cycle = core_cycle;
        point_waiting = 1'b0;
      end else if (sp_valid === 1'b1) begin
        point_waiting = 1'b1;
        waiting_point = sp_data;
      end else begin
        point_waiting = 1'b0;
      end
    end
  end

  // AHB-Lite slave protocol, judged in every hclk cycle
  bit data_phase = 1'b0;
  bit data_write = 1'b0;
  bit error_second = 1'b0;
  logic [31:0] held_rdata = '0;

  initial begin
    forever begin
      @(negedge hclk);
      #1.0;
      if (!bus_judge)
        continue;
      if (bus_reset_edge || hresetn !== 1'b1) begin
        if (bus_reset_edge && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'd0))
          fail($sformatf("bus outputs hreadyout %b hresp %b hrdata %h during hresetn", hreadyout, hresp, hrdata));
        held_rdata = '0;
        error_second = 1'b0;

        // an address phase may be presented in the cycle in which hresetn is released
        data_phase = hresetn === 1'b1 && hready === 1'b1 && hsel === 1'b1 && htrans[1] === 1'b1;
        data_write = hwrite;
        continue;
      end
      if ((hreadyout !== 1'b0 && hreadyout !== 1'b1) || (hresp !== 1'b0 && hresp !== 1'b1))
        fail($sformatf("hreadyout %b hresp %b at bus cycle %0d", hreadyout, hresp, bus_cycle));
      if (!data_phase) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("hreadyout %b hresp %b outside a data phase at bus cycle %0d", hreadyout, hresp, bus_cycle));
      end else if (error_second) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b1)
          fail($sformatf("second ERROR cycle shows hreadyout %b hresp %b at bus cycle %0d", hreadyout, hresp,
                         bus_cycle));
      end else if (hresp === 1'b1 && hreadyout === 1'b1) begin
        fail($sformatf("ERROR response without its first cycle at bus cycle %0d", bus_cycle));
      end
      if (data_phase && !data_write && hreadyout === 1'b1 && hresp === 1'b0)
        held_rdata = hrdata;
      else if (hrdata !== held_rdata)
        fail($sformatf("hrdata changed from %h to %h outside a read completion at bus cycle %0d", held_rdata, hrdata,
                       bus_cycle));
      if (hready === 1'b1) begin
        data_phase = hsel === 1'b1 && htrans[1] === 1'b1;
        data_write = hwrite;
        error_second = 1'b0;
      end else begin
        error_second = data_phase && hresp === 1'b1;
      end
    end
  end

  // bench procedures; class methods are not inlined, which keeps the build small
  class vendace_bench;

    // bus master
    realtime bus_slot = -1.0;
    int transfer_waits = 0;

    // address and control are don't-care while the bus is idle, so they change
    task automatic bus_idle();
      hsel = 1'($urandom);
      htrans = 2'b00;
      hwrite = 1'($urandom);
      haddr = 16'($urandom);
      hsize = 3'($urandom);
    endtask

    // the next transfer's address phase may share the cycle in which this one completes
    task automatic bus_transfer(input logic [15:0] address, input bit write, input logic [2:0] size,
                                input logic [1:0] trans, input logic [31:0] data, output logic [31:0] rdata,
                                output bit error, output bit lost);
      error = 1'b0;
      lost = 1'b0;
      rdata = '0;
      if ($realtime != bus_slot) begin
        @(negedge hclk);
        #0.5;
      end
      if (hresetn !== 1'b1) begin
        lost = 1'b1;
        return;
      end
      hsel = 1'b1;
      haddr = address;
      htrans = trans;
      hwrite = write;
      hsize = size;
      while (hready !== 1'b1) begin
        @(negedge hclk);
        #0.5;
        if (hresetn !== 1'b1) begin
          bus_idle();
          lost = 1'b1;
          return;
        end
      end
      @(negedge hclk);
      bus_idle();
      hwdata = data;
      #0.5;
      transfer_waits = 0;
      forever begin
        if (hresetn !== 1'b1) begin
          lost = 1'b1;
          return;
        end
        if (hready === 1'b1)
          break;
        transfer_waits++;
        @(negedge hclk);
        #0.5;
      end
      rdata = hrdata;
      error = hresp === 1'b1;
      bus_slot = $realtime;

      // a refused size or alignment answers at once, an access that reaches the core waits 5 to 9 cycles
      if (trans[1] && core_rst_n === 1'b1 && $realtime - core_reset_time > 10 * BUS_PERIOD) begin
        if (size != 3'd2 || address[1:0] != 2'b00) begin
          if (!error || transfer_waits != 1)
            fail($sformatf("transfer to %h with hsize %0d answers after %0d cycles with hresp %b", address, size,
                           transfer_waits, error));
        end else if (transfer_waits - int'(error) < 5 || transfer_waits - int'(error) > 9) begin
          fail($sformatf("transfer to %h has %0d wait states", address, transfer_waits - int'(error)));
        end
      end
    endtask

    function automatic bit answer_matches(int expect_mode, bit expected, bit error);
      case (expect_mode)
        EXPECT_MODEL: return error == expected;
        EXPECT_OKAY: return !error;
        EXPECT_ERROR: return error;
        default: return 1'b1;
      endcase
    endfunction

    task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input int expect_mode,
                                output bit error);
      logic [31:0] unused;
      bit lost;
      bit expected;
      expected = model.static_error(address, 1'b1, 3'd2);
      model.begin_write(address, data, core_cycle);
      bus_transfer(address, 1'b1, 3'd2, 2'b10, data, unused, error, lost);
      model.end_write(address);
      if (lost) begin
        fail($sformatf("bench: write of %h lost to hresetn", address));
        return;
      end
      if (!answer_matches(expect_mode, expected, error))
        fail($sformatf("write of %h to %h got %s", data, address, error ? "ERROR" : "OKAY"));
      if (!error)
        model.commit_write(address, data);
    endtask

    task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
      bit error;
      write_expect(address, data, EXPECT_MODEL, error);
    endtask

    task automatic read_expect(input logic [15:0] address, input int expect_mode, output logic [31:0] data,
                               output bit error);
      bit lost;
      bit expected;
      expected = model.static_error(address, 1'b0, 3'd2);
      bus_transfer(address, 1'b0, 3'd2, 2'b10, 32'($urandom), data, error, lost);
      if (lost) begin
        fail($sformatf("bench: read of %h lost to hresetn", address));
        return;
      end
      if (!answer_matches(expect_mode, expected, error))
        fail($sformatf("read of %h got %s", address, error ? "ERROR" : "OKAY"));
    endtask

    task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
      bit error;
      read_expect(address, EXPECT_MODEL, data, error);
    endtask

    function automatic void check_cycle_value(logic [31:0] value, longint start_cycle, longint done_cycle);
      longint lowest;
      longint highest;
      lowest = start_cycle - core_release_cycle - 6;
      highest = done_cycle - core_release_cycle + 1;
      if (lowest < 0)
        lowest = 0;
      if (longint'(value) < lowest || longint'(value) > highest)
        fail($sformatf("CYCLE reads %0d, expected %0d to %0d", value, lowest, highest));
    endfunction

    task automatic check_reg(input logic [15:0] address);
      logic [31:0] value;
      logic [31:0] expected;
      int judge;
      bit error;
      longint start_cycle;
      start_cycle = core_cycle;
      read_expect(address, EXPECT_MODEL, value, error);
      if (error)
        return;
      model.expected_register(address, expected, judge);
      if (judge == JUDGE_EXACT || judge == JUDGE_TABLE) begin
        if (value !== expected)
          fail($sformatf("register %h reads %h, expected %h", address, value, expected));
      end else if (judge == JUDGE_CYCLE) begin
        check_cycle_value(value, start_cycle, core_cycle);
      end
    endtask

    // every register, in a quiet block
    task automatic check_registers();
      logic [15:0] plain[$];
      logic [31:0] events_read;
      logic [31:0] tag_read;
      logic [31:0] tests_read;
      logic [31:0] points_read;
      logic [31:0] truncated_read;
      logic [31:0] end_read;
      logic [31:0] cycle_read;
      logic [31:0] total_tests;
      logic [31:0] total_points;
      logic [31:0] expected;
      int judge;
      longint start_cycle;
      plain = {ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_R_XTALK, ADDR_R_THR, ADDR_P_XTALK, ADDR_P_THR, ADDR_P_BOUNDARY,
               ADDR_R_GEOM, ADDR_DROP_QUEUE, ADDR_DROP_CAP, ADDR_UNPAIRED, ADDR_FRAMING, ADDR_GAPS, ADDR_CLUSTERS};
      for (int sector = 0; sector < SECTORS; sector++) begin
        plain.push_back(ADDR_SECTOR + 16'(4 * sector));
        for (int window = 0; window < WINDOWS; window++)
          plain.push_back(ADDR_PHI_WIN + 16'(8 * sector + 4 * window));
      end
      foreach (plain[index])
        check_reg(plain[index]);

      // event registers
      read_reg(ADDR_EVENTS, events_read);
      read_reg(ADDR_LAST_TAG, tag_read);
      read_reg(ADDR_LAST_TESTS, tests_read);
      read_reg(ADDR_LAST_POINTS, points_read);
      model.expected_register(ADDR_EVENTS, expected, judge);
      if (events_read !== expected)
        fail($sformatf("EVENTS reads %0d, expected %0d", events_read, expected));
      model.check_last_quiet(events_read, tag_read, tests_read, points_read);
      read_reg(ADDR_TESTS, total_tests);
      read_reg(ADDR_POINTS, total_points);
      read_reg(ADDR_TRUNCATED, truncated_read);
      if (model.truncation_allowed_since_clear()) begin
        model.check_conserved(total_tests, total_points, truncated_read);
      end else begin
        model.expected_register(ADDR_TESTS, expected, judge);
        if (total_tests !== expected)
          fail($sformatf("TESTS reads %0d, expected %0d", total_tests, expected));
        model.expected_register(ADDR_POINTS, expected, judge);
        if (total_points !== expected)
          fail($sformatf("POINTS reads %0d, expected %0d", total_points, expected));
        if (truncated_read !== 32'd0)
          fail($sformatf("TRUNCATED reads %0d, expected 0", truncated_read));
      end

      // LAST_END lies between the event's last word and now
      read_reg(ADDR_LAST_END, end_read);
      start_cycle = core_cycle;
      read_reg(ADDR_CYCLE, cycle_read);
      check_cycle_value(cycle_read, start_cycle, core_cycle);
      if (model.last_event() == null) begin
        if (end_read !== 32'd0)
          fail($sformatf("LAST_END reads %0d with no event ended", end_read));
      end else if (longint'(end_read) > longint'(cycle_read)
                   || longint'(end_read) + core_release_cycle + 4 < model.last_event().ready_cycle) begin
        fail($sformatf("LAST_END reads %0d, the event's data ended at %0d and CYCLE reads %0d", end_read,
                       model.last_event().ready_cycle - core_release_cycle, cycle_read));
      end
    endtask

    // event registers, read while traffic runs
    longint poll_events = 0;
    longint end_events[$];
    longint end_cycles[$];
    longint end_latency[$];

    task automatic poll_last();
      logic [31:0] events_first;
      logic [31:0] events_again;
      logic [31:0] tag_read;
      logic [31:0] tests_read;
      logic [31:0] points_read;
      logic [31:0] end_read;
      paired_event pair;
      read_reg(ADDR_EVENTS, events_first);
      if (longint'(events_first) == poll_events)
        return;
      read_reg(ADDR_LAST_TAG, tag_read);
      read_reg(ADDR_LAST_TESTS, tests_read);
      read_reg(ADDR_LAST_POINTS, points_read);
      read_reg(ADDR_LAST_END, end_read);
      read_reg(ADDR_EVENTS, events_again);
      if (events_first == events_again) begin
        model.check_last(events_first, tag_read, tests_read, points_read);
        end_events.push_back(events_first);
        end_cycles.push_back(end_read);
        pair = model.paired_at(events_first);
        if (pair != null && pair.computed)
          end_latency.push_back(longint'(end_read) + core_release_cycle - pair.ready_cycle);
      end
      poll_events = events_again;
    endtask

    // tables
    function automatic void init_pedestals();
      for (int sensor = 0; sensor < 2; sensor++)
        for (int strip = 0; strip < STRIPS; strip++) begin
          pedestal[sensor][strip] = 150 + $urandom_range(200);
          threshold[sensor][strip] = 20 + $urandom_range(20);
        end
    endfunction

    function automatic logic [31:0] pedestal_half(int sensor, int strip);
      return {6'(threshold[sensor][strip + 1]), 10'(pedestal[sensor][strip + 1]), 6'(threshold[sensor][strip]),
              10'(pedestal[sensor][strip])};
    endfunction

    function automatic logic [15:0] table_address(int sensor, int table_index, int word, int half);
      return ADDR_R_TABLE0 + 16'(16'h1000 * sensor + 16'h0800 * table_index + 8 * word + 4 * half);
    endfunction

    task automatic load_pedestals(int sensor);
      for (int word = 0; word < WORDS; word++)
        for (int table_index = 0; table_index < 2; table_index++)
          for (int half = 0; half < 2; half++)
            write_reg(table_address(sensor, table_index, word, half),
                      pedestal_half(sensor, 8 * word + 4 * table_index + 2 * half));
    endtask

    function automatic logic [63:0] geometry_word(int phi0, int stereo, int pitch, int radial_min, int radial_max);
      return {10'(radial_max), 10'(radial_min), 12'(pitch), 16'(stereo), 16'(phi0)};
    endfunction

    task automatic write_geometry(int group, logic [63:0] word);
      write_reg(ADDR_GEOMETRY + 16'(8 * group), word[31:0]);
      write_reg(ADDR_GEOMETRY + 16'(8 * group + 4), word[63:32]);
    endtask

    // configuration
    task automatic configure_sensors(int r_xtalk, int p_xtalk, int r_seed, int r_neigh, int p_seed, int p_neigh,
                                     int boundary);
      write_reg(ADDR_R_XTALK, 32'(r_xtalk));
      write_reg(ADDR_R_THR, {5'd0, 11'(r_neigh), 5'd0, 11'(r_seed)});
      write_reg(ADDR_P_XTALK, 32'(p_xtalk));
      write_reg(ADDR_P_THR, {5'd0, 11'(p_neigh), 5'd0, 11'(p_seed)});
      write_reg(ADDR_P_BOUNDARY, 32'(boundary));
    endtask

    task automatic configure_standard(int boundary);
      configure_sensors(4, 3, 300, 40, 300, 40, boundary);
    endtask

    task automatic set_sector(int sector, int low, int high);
      write_reg(ADDR_SECTOR + 16'(4 * sector), {16'(high), 16'(low)});
    endtask

    task automatic set_window(int sector, int window, int low, int high, bit enable);
      write_reg(ADDR_PHI_WIN + 16'(8 * sector + 4 * window), {15'd0, enable, 8'(high), 8'(low)});
    endtask

    task automatic open_sectors();
      for (int sector = 0; sector < SECTORS; sector++)
        set_sector(sector, 0, 16'hFFFF);
    endtask

    // the workload's windows hold 2 LANES phi clusters each, two to a word, from word 16s (inner) and word
    // 64+48s (outer), and the light events use 16 words from there; the phi boundary is at word 64
    task automatic workload_windows(int words);
      for (int sector = 0; sector < SECTORS; sector++) begin
        set_window(sector, 0, 16 * sector, 16 * sector + words - 1, 1'b1);
        set_window(sector, 1, 64 + 48 * sector, 64 + 48 * sector + words - 1, 1'b1);
      end
    endtask

    task automatic set_ctrl(logic [31:0] value);
      write_reg(ADDR_CTRL, value);
    endtask

    // events
    function automatic int clamp_sample(int value);
      return value < 0 ? 0 : (value > 1023 ? 1023 : value);
    endfunction

    function automatic planned_event new_event(int sensor, logic [11:0] tag);
      planned_event event_plan;
      int offset;
      event_plan = new(sensor, tag);
      for (int group = 0; group < STRIPS / 32; group++) begin
        offset = int'($urandom_range(16)) - 8;
        for (int strip = 32 * group; strip < 32 * group + 32; strip++)
          event_plan.raw[strip] = clamp_sample(pedestal[sensor][strip] + offset + int'($urandom_range(6)) - 3);
      end
      return event_plan;
    endfunction

    function automatic void add_strip(planned_event event_plan, int strip, int amplitude);
      event_plan.raw[strip] = clamp_sample(event_plan.raw[strip] + amplitude);
    endfunction

    function automatic void add_seeds(planned_event event_plan, int first, int size);
      for (int strip = first; strip < first + size; strip++)
        add_strip(event_plan, strip, SEED_LOW + $urandom_range(SEED_HIGH - SEED_LOW));
    endfunction

    function automatic void add_member(planned_event event_plan, int strip);
      add_strip(event_plan, strip, MEMBER_LOW + $urandom_range(MEMBER_HIGH - MEMBER_LOW));
    endfunction

    // streams; a word queued now is sampled two cycles on at the earliest
    function automatic longint stream_end(int sensor);
      return streams[sensor].next_cycle > core_cycle + 2 ? streams[sensor].next_cycle : core_cycle + 2;
    endfunction

    function automatic int stream_left(int sensor);
      return streams[sensor].next_cycle > core_cycle + 1 ? int'(streams[sensor].next_cycle - core_cycle - 1) : 0;
    endfunction

    function automatic void push_word(int sensor, stream_word_t word);
      streams[sensor].next_cycle = stream_end(sensor);
      streams[sensor].words[streams[sensor].next_cycle] = word;
      streams[sensor].next_cycle++;
    endfunction

    function automatic void queue_idle(int sensor, int cycles);
      if (cycles > 0)
        streams[sensor].next_cycle = stream_end(sensor) + cycles;
    endfunction

    function automatic void align_streams();
      longint latest;
      latest = stream_end(SENSOR_R) > stream_end(SENSOR_PHI) ? stream_end(SENSOR_R) : stream_end(SENSOR_PHI);
      for (int sensor = 0; sensor < 2; sensor++)
        streams[sensor].next_cycle = latest;
    endfunction

    function automatic stream_word_t event_word(planned_event event_plan, int word);
      stream_word_t stream_word;
      stream_word = idle_word();
      stream_word.valid = !event_plan.gap[word];
      stream_word.header = word == 0;
      stream_word.tag = event_plan.tag;
      if (!event_plan.gap[word])
        for (int strip = 0; strip < 8; strip++)
          stream_word.data[10 * strip +: 10] = 10'(event_plan.raw[8 * word + strip]);
      return stream_word;
    endfunction

    function automatic void queue_event(planned_event event_plan);
      for (int word = 0; word < WORDS; word++)
        push_word(event_plan.sensor, event_word(event_plan, word));
    endfunction

    // r and phi events of one slot; a positive skew delays phi, a negative one delays r; null sends nothing
    function automatic void queue_slot(planned_event r_plan, planned_event p_plan, int skew, int gap_after);
      align_streams();
      if (skew > 0)
        queue_idle(SENSOR_PHI, skew);
      if (skew < 0)
        queue_idle(SENSOR_R, -skew);
      if (r_plan != null)
        queue_event(r_plan);
      else
        queue_idle(SENSOR_R, WORDS);
      if (p_plan != null)
        queue_event(p_plan);
      else
        queue_idle(SENSOR_PHI, WORDS);
      align_streams();
      queue_idle(SENSOR_R, gap_after);
      queue_idle(SENSOR_PHI, gap_after);
    endfunction

    task automatic wait_streams();
      while (stream_left(SENSOR_R) != 0 || stream_left(SENSOR_PHI) != 0)
        @(negedge core_clk);
    endtask

    task automatic wait_cycles(int cycles);
      repeat (cycles) @(negedge core_clk);
    endtask

    task automatic wait_stream_left(int sensor, int words);
      while (stream_left(sensor) > words)
        @(negedge core_clk);
    endtask

    // the block is quiet: no input for a while, every owed point out and the output idle
    task automatic wait_quiet();
      longint start;
      start = core_cycle;
      wait_streams();
      while (!(model.outputs_done() && core_cycle - last_input_cycle > 400 && core_cycle - last_point_cycle > 300
               && sp_valid !== 1'b1)) begin
        @(negedge core_clk);
        if (core_cycle - start > 400000) begin
          fail("space points did not drain");
          break;
        end
      end
      wait_cycles(20);
      model.check_outputs_done();
    endtask

    // the geometry groups that the planned phi clusters in the configured windows read
    function automatic void needed_groups(planned_event plans[$], ref bit needed[512]);
      cluster_t found[$];
      foreach (plans[index]) begin
        if (plans[index] == null)
          continue;
        model.plan_clusters(SENSOR_PHI, plans[index].raw, found);
        foreach (found[cluster])
          for (int sector = 0; sector < SECTORS; sector++)
            for (int window = 0; window < WINDOWS; window++)
              if (model.in_window(sector, window, found[cluster].close_word))
                needed[found[cluster].position / 32] = 1'b1;
      end
    endfunction

    // geometry that keeps every pair, with the strip's place visible in the angle
    task automatic load_open_geometry(planned_event plans[$]);
      bit needed[512];
      foreach (needed[group])
        needed[group] = 1'b0;
      needed_groups(plans, needed);
      foreach (needed[group])
        if (needed[group])
          write_geometry(group, geometry_word(97 * group, int'($urandom_range(2000)) - 1000, 2048, 0, 1023));
    endtask

    // pairing cases: every strip at its pedestal, and one-strip clusters x above it
    function automatic planned_event flat_event(int sensor, logic [11:0] tag);
      planned_event event_plan;
      event_plan = new(sensor, tag);
      foreach (event_plan.raw[strip])
        event_plan.raw[strip] = pedestal[sensor][strip];
      return event_plan;
    endfunction

    function automatic void set_hit(planned_event event_plan, int strip, int value);
      event_plan.raw[strip] = pedestal[event_plan.sensor][strip] + value;
    endfunction

    // the first of count tags from base that no event of this run has used
    function automatic logic [11:0] unused_tags(logic [11:0] base, int count);
      bit used;
      forever begin
        used = 1'b0;
        for (int index = 0; index < count; index++)
          if (model.by_tag.exists(int'(base + 12'(index))))
            used = 1'b1;
        if (!used)
          return base;
        base += 12'h40;
      end
    endfunction

    // XT 0, seed 60, neighbour 20, one phi segment and R = Pr mod 4096
    task automatic setup_pairing_case();
      wait_quiet();
      set_ctrl(32'h0);
      configure_sensors(0, 0, 60, 20, 60, 20, 0);
      write_reg(ADDR_R_GEOM, {16'd256, 16'd0});
    endtask

    task automatic whole_windows();
      for (int sector = 0; sector < SECTORS; sector++) begin
        set_window(sector, 0, 0, 255, 1'b1);
        set_window(sector, 1, 0, 0, 1'b0);
      end
    endtask

    // group g at phi0 32g, dphi 8 and d 0, so that the angle is the phi position
    task automatic load_angle_geometry(planned_event plans[$]);
      bit needed[512];
      foreach (needed[group])
        needed[group] = 1'b0;
      needed_groups(plans, needed);
      foreach (needed[group])
        if (needed[group])
          write_geometry(group, geometry_word(32 * group, 0, 8, 0, 1023));
    endtask

    task automatic wait_until(longint cycle);
      while (core_cycle < cycle)
        @(negedge core_clk);
    endtask

    // both resets are asserted after a few cycles with them high, so that the synchronized core reset falls
    // from any start state, since registers behind a closed clock gate see that edge and no clock
    task automatic start_block(bit minimum);
      repeat (4) @(posedge hclk);
      #(1.0 + $urandom_range(8));
      core_rst_n = 1'b0;
      hresetn = 1'b0;
      if (minimum) begin
        repeat (4) @(posedge hclk);
        #(1.0 + $urandom_range(8));
        core_rst_n = 1'b1;
        repeat (4) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end else begin
        repeat (12) @(posedge hclk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        @(negedge hclk);
        hresetn = 1'b1;
      end
      repeat (6) @(negedge hclk);
      check_registers();
    endtask

    // light events: four r clusters a sector, four phi clusters a window of the workload windows
    function automatic planned_event light_r_event(logic [11:0] tag);
      planned_event event_plan;
      int word;
      event_plan = new_event(SENSOR_R, tag);
      for (int sector = 0; sector < SECTORS; sector++)
        for (int index = 0; index < 4; index++) begin
          word = 64 * sector + 16 * index + 1 + $urandom_range(10);
          add_seeds(event_plan, 8 * word + $urandom_range(3), 1 + $urandom_range(3));
        end
      return event_plan;
    endfunction

    function automatic planned_event light_p_event(logic [11:0] tag);
      planned_event event_plan;
      int word;
      event_plan = new_event(SENSOR_PHI, tag);
      for (int sector = 0; sector < SECTORS; sector++)
        for (int index = 0; index < 4; index++) begin
          word = 16 * sector + 4 * index + $urandom_range(2);
          add_seeds(event_plan, 8 * word + $urandom_range(3), 1 + $urandom_range(3));
          word = 64 + 48 * sector + 4 * index + $urandom_range(2);
          add_seeds(event_plan, 8 * word + $urandom_range(3), 1 + $urandom_range(3));
        end
      return event_plan;
    endfunction

    task automatic setup_light();
      configure_standard(64);
      write_reg(ADDR_R_GEOM, {16'd256, 16'd20000});
      open_sectors();
      workload_windows(16);
      load_pedestals(SENSOR_R);
      load_pedestals(SENSOR_PHI);
    endtask

    function automatic void make_light(int count, logic [11:0] first_tag, ref planned_event r_plans[$],
                                       ref planned_event p_plans[$]);
      for (int index = 0; index < count; index++) begin
        r_plans.push_back(light_r_event(first_tag + 12'(index)));
        p_plans.push_back(light_p_event(first_tag + 12'(index)));
      end
    endfunction

    // sustained workload
    function automatic planned_event workload_r_event(logic [11:0] tag);
      planned_event event_plan;
      int first;
      int size;
      event_plan = new_event(SENSOR_R, tag);
      for (int sector = 0; sector < SECTORS; sector++)
        for (int index = 0; index < 16; index++) begin
          first = $urandom_range(4);
          size = 1 + $urandom_range(7 - first > 3 ? 3 : 7 - first);
          add_seeds(event_plan, 8 * (64 * sector + 4 * index + 1) + first, size);
        end
      return event_plan;
    endfunction

    // phi cluster i of a window lies in strips 0 to 2 or 4 to 6 of its word, so in group 2w or 2w+1
    function automatic int workload_phi_word(int sector, int window, int index);
      return (window == 0 ? 16 * sector : 64 + 48 * sector) + index / 2;
    endfunction

    function automatic planned_event workload_p_event(logic [11:0] tag);
      planned_event event_plan;
      int first;
      event_plan = new_event(SENSOR_PHI, tag);
      for (int sector = 0; sector < SECTORS; sector++)
        for (int window = 0; window < WINDOWS; window++)
          for (int index = 0; index < 2 * LANES; index++) begin
            first = $urandom_range(1);
            add_seeds(event_plan, 8 * workload_phi_word(sector, window, index) + 4 * (index % 2) + first,
                      1 + $urandom_range(2 - first));
          end
      return event_plan;
    endfunction

    function automatic void check_workload_plan(planned_event r_plan, planned_event p_plan);
      cluster_t found[$];
      model.plan_clusters(SENSOR_R, r_plan.raw, found);
      if (found.size() != 64)
        fail($sformatf("bench: workload r event makes %0d clusters", found.size()));
      foreach (found[index])
        if (found[index].first / 8 != 64 * (index / 16) + 4 * (index % 16) + 1)
          fail($sformatf("bench: workload r cluster %0d starts at strip %0d", index, found[index].first));
      model.plan_clusters(SENSOR_PHI, p_plan.raw, found);
      if (found.size() != 16 * LANES)
        fail($sformatf("bench: workload phi event makes %0d clusters", found.size()));
      foreach (found[index])
        if (found[index].position / 32 != found[index].first / 4 || found[index].close_word != found[index].first / 8)
          fail($sformatf("bench: workload phi cluster at strip %0d leaves its group", found[index].first));
    endfunction

    // phi cluster m of a sector keeps span r clusters from r cluster span (m mod 16/span) by its radial range,
    // and r cluster i sits in word 4i+1 of its sector, whose radius bucket starts at 320 + 3 (4i+1)
    task automatic load_workload_geometry(int span);
      int cluster_index;
      int first_r;
      for (int sector = 0; sector < SECTORS; sector++)
        for (int window = 0; window < WINDOWS; window++)
          for (int index = 0; index < 2 * LANES; index++) begin
            cluster_index = 2 * LANES * window + index;
            first_r = (cluster_index % (16 / span)) * span;
            write_geometry(2 * workload_phi_word(sector, window, index) + index % 2,
                           geometry_word($urandom_range(16'hFFFF), int'($urandom_range(16'hFFFF)) - 32768,
                                         $urandom_range(12'hFFF), 320 + 3 * (4 * first_r + 1),
                                         320 + 3 * (4 * (first_r + span - 1) + 1) + 2));
          end
    endtask

    // one pair in eight is kept, or one in sixteen above eight lanes, where the output could not keep up
    function automatic int workload_span();
      return LANES <= 8 ? 2 : 1;
    endfunction

    task automatic setup_workload();
      configure_sensors(5, 3, 120, 40, 100, 35, 64);
      write_reg(ADDR_R_GEOM, {16'd768, 16'd20480});
      open_sectors();
      workload_windows(LANES);
      load_pedestals(SENSOR_R);
      load_pedestals(SENSOR_PHI);
      load_workload_geometry(workload_span());
    endtask

    function automatic real mean_spacing(longint events[$], longint cycles[$], longint skip, output longint span);
      int first;
      int last;
      first = -1;
      last = -1;
      foreach (events[index])
        if (events[index] > skip) begin
          if (first < 0)
            first = index;
          last = index;
        end
      span = first < 0 ? 0 : events[last] - events[first];
      if (span == 0)
        return 0.0;
      return real'(cycles[last] - cycles[first]) / real'(span);
    endfunction

    task automatic test_workload();
      planned_event r_plans[$];
      planned_event p_plans[$];
      logic [11:0] tag;
      logic [31:0] tests_read;
      logic [31:0] events_read;
      logic [31:0] value;
      int settle;
      longint span;
      real spacing;
      realtime start_ns;
      realtime end_ns;
      longint start;
      int count;
      count = 16;
      start_block(1'b0);
      init_pedestals();
      setup_workload();
      tag = 12'($urandom);
      for (int index = 0; index < count; index++) begin
        r_plans.push_back(workload_r_event(tag + 12'(index)));
        p_plans.push_back(workload_p_event(tag + 12'(index)));
        check_workload_plan(r_plans[index], p_plans[index]);
      end
      set_ctrl(32'h7);

      // back-to-back events on both sensors
      align_streams();
      foreach (r_plans[index]) begin
        queue_event(r_plans[index]);
        queue_event(p_plans[index]);
      end
      start_ns = $realtime;
      start = core_cycle;
      while (poll_events < count && core_cycle - start < 20000)
        poll_last();
      end_ns = $realtime;
      wait_quiet();
      check_registers();

      foreach (model.paired[index])
        if (model.paired[index].tests != 256 * LANES || model.paired[index].kept != 16 * LANES * workload_span())
          fail($sformatf("bench: workload event %0d has %0d tests and %0d kept pairs", index,
                         model.paired[index].tests, model.paired[index].kept));
      if (model.drop_queue[0] + model.drop_queue[1] + model.drop_cap[0] + model.drop_cap[1] + model.unpaired[0]
          + model.unpaired[1] != 0 || model.events != count)
        fail("bench: the workload drops clusters or leaves halves unpaired");

      spacing = mean_spacing(end_events, end_cycles, 2, span);
      if (span < 8)
        fail($sformatf("only %0d steady events were seen ending", span));
      read_reg(ADDR_TESTS, tests_read);
      read_reg(ADDR_EVENTS, events_read);
      $display("FIGURE event_cycles %0.2f", spacing);
      $display("FIGURE pair_tests_per_event %0.2f", events_read == 0 ? 0.0 : real'(tests_read) / real'(events_read));
      $display("FIGURE workload_start_ns %0.1f", start_ns);
      $display("FIGURE workload_end_ns %0.1f", end_ns);

      // Sectors of two r clusters and 44 phi clusters issue one batch every LANES cycles only when the batch after
      // next is read while the current one finishes. Without that, pairing falls behind the events.
      set_ctrl(32'h0);
      workload_windows(11);
      for (int sector = 0; sector < SECTORS; sector++)
        for (int window = 0; window < WINDOWS; window++)
          for (int index = 0; index < 22; index++)
            write_geometry(2 * workload_phi_word(sector, window, index) + index % 2,
                           geometry_word($urandom_range(16'hFFFF), 0, $urandom_range(12'hFFF), 1023, 0));
      r_plans.delete();
      p_plans.delete();
      for (int index = 0; index < 6; index++) begin
        r_plans.push_back(new_event(SENSOR_R, tag + 12'(count + index)));
        p_plans.push_back(new_event(SENSOR_PHI, tag + 12'(count + index)));
        for (int sector = 0; sector < SECTORS; sector++) begin
          for (int cluster = 0; cluster < 2; cluster++)
            add_seeds(r_plans[index], 8 * (64 * sector + 4 * cluster + 1) + $urandom_range(4), 1 + $urandom_range(2));
          for (int window = 0; window < WINDOWS; window++)
            for (int cluster = 0; cluster < 22; cluster++)
              add_seeds(p_plans[index], 8 * workload_phi_word(sector, window, cluster) + 4 * (cluster % 2)
                        + $urandom_range(1), 1 + $urandom_range(1));
        end
      end
      set_ctrl(32'h7);
      align_streams();
      foreach (r_plans[index]) begin
        queue_event(r_plans[index]);
        queue_event(p_plans[index]);
      end

      // The last sector is written at most 24 cycles after the last word and needs ceil(44 / LANES) x LANES issue
      // cycles. The other 120 cycles cover the lanes' depth with a wide margin.
      settle = 24 + (44 + LANES - 1) / LANES * LANES + 120;
      wait_streams();
      wait_cycles(settle);
      read_reg(ADDR_STATUS, value);
      if (value[2] !== 1'b0)
        fail($sformatf("STATUS reads %h %0d cycles after the last short-batch event", value, settle));
      wait_quiet();
      check_registers();
      if (model.events != count + 6 || model.paired[model.paired.size() - 1].tests != SECTORS * 2 * 44)
        fail($sformatf("bench: the short batches make %0d events, the last with %0d tests", model.events,
                       model.paired[model.paired.size() - 1].tests));
    endtask

    // dense bursts and the five-cluster word
    task automatic five_in_word(planned_event event_plan, int word);
      add_seeds(event_plan, 8 * (word - 1) + 6, 2);
      for (int strip = 1; strip < 8; strip += 2)
        add_seeds(event_plan, 8 * word + strip, 1);
    endtask

    task automatic end_burst(planned_event event_plan);
      for (int word = 248; word < 252; word++) begin
        add_seeds(event_plan, 8 * word + 1, 1);
        add_seeds(event_plan, 8 * word + 5, 1);
      end
      for (int word = 252; word < 254; word++)
        for (int strip = 0; strip < 8; strip += 2)
          add_seeds(event_plan, 8 * word + strip, 1);
      five_in_word(event_plan, 255);
    endtask

    task automatic test_bursts();
      planned_event r_plans[$];
      planned_event p_plans[$];
      planned_event event_plan;
      logic [11:0] tag;
      start_block(1'b0);
      init_pedestals();
      configure_standard(100);
      write_reg(ADDR_R_GEOM, {16'd256, 16'd20000});
      open_sectors();
      set_window(0, 0, 0, 3, 1'b1);
      set_window(0, 1, 90, 100, 1'b1);
      set_window(1, 0, 20, 20, 1'b1);
      set_window(1, 1, 150, 150, 1'b1);
      set_window(2, 0, 200, 200, 1'b1);
      set_window(2, 1, 0, 0, 1'b0);
      set_window(3, 0, 244, 255, 1'b1);
      set_window(3, 1, 0, 0, 1'b0);
      load_pedestals(SENSOR_R);
      load_pedestals(SENSOR_PHI);
      tag = 12'($urandom);

      // five clusters in the last word of r sectors 0 to 2, and a burst at the event's end
      event_plan = new_event(SENSOR_R, tag);
      for (int sector = 0; sector < 3; sector++)
        five_in_word(event_plan, 64 * sector + 63);
      end_burst(event_plan);
      r_plans.push_back(event_plan);
      event_plan = new_event(SENSOR_PHI, tag);
      five_in_word(event_plan, 99);
      add_seeds(event_plan, 800, 1);
      add_seeds(event_plan, 8 * 20 + 2, 2);
      add_seeds(event_plan, 8 * 150 + 3, 1);
      add_seeds(event_plan, 8 * 200 + 1, 3);
      end_burst(event_plan);
      p_plans.push_back(event_plan);

      // the next event follows at once: four clusters in word 0 meet the queue still full
      event_plan = new_event(SENSOR_R, tag + 12'd1);
      for (int strip = 0; strip < 8; strip += 2)
        add_seeds(event_plan, strip, 1);
      add_seeds(event_plan, 9, 1);
      for (int word = 30; word < 34; word++)
        for (int strip = 0; strip < 8; strip += 2)
          add_seeds(event_plan, 8 * word + strip, 1);
      add_seeds(event_plan, 600, 2);
      r_plans.push_back(event_plan);
      event_plan = new_event(SENSOR_PHI, tag + 12'd1);
      for (int strip = 0; strip < 8; strip += 2)
        add_seeds(event_plan, strip, 1);
      add_seeds(event_plan, 9, 1);
      add_seeds(event_plan, 8 * 95 + 2, 2);
      p_plans.push_back(event_plan);

      load_open_geometry(p_plans);
      set_ctrl(32'h7);
      align_streams();
      foreach (r_plans[index]) begin
        queue_event(r_plans[index]);
        queue_event(p_plans[index]);
      end
      wait_quiet();
      check_registers();
      if (model.drop_queue[SENSOR_R] == 0 || model.drop_queue[SENSOR_PHI] == 0)
        fail("bench: the bursts never fill a cluster queue");

      // the 256 cap with two clusters a word, which the queue passes
      set_ctrl(32'h3);
      set_window(0, 0, 10, 10, 1'b1);
      set_window(0, 1, 0, 0, 1'b0);
      set_window(1, 0, 127, 127, 1'b1);
      set_window(1, 1, 0, 0, 1'b0);
      set_window(2, 0, 128, 128, 1'b1);
      set_window(3, 0, 0, 0, 1'b0);
      r_plans.delete();
      p_plans.delete();
      for (int sensor = 0; sensor < 2; sensor++) begin
        event_plan = new_event(sensor, tag + 12'd2);
        for (int word = 0; word < WORDS; word++) begin
          add_seeds(event_plan, 8 * word + 1, 1);
          add_seeds(event_plan, 8 * word + 5, 1);
        end
        if (sensor == SENSOR_R)
          r_plans.push_back(event_plan);
        else
          p_plans.push_back(event_plan);
      end
      load_open_geometry(p_plans);
      set_ctrl(32'h7);
      queue_slot(r_plans[0], p_plans[0], 0, 0);
      wait_quiet();
      check_registers();
      if (model.drop_cap[SENSOR_R] != 256 || model.drop_cap[SENSOR_PHI] != 256)
        fail("bench: the cap event does not drop 256 clusters");

      check_kept_bursts(tag + 12'd3, 16);
      check_batch_after_drop();
    endtask

    // Back-to-back events of one plan each. None may be truncated, each must end a fixed time after its last word,
    // and pairing must be idle once the last sector has had its issue cycles.
    task automatic stream_back_to_back(planned_event r_plan, planned_event p_plan, logic [11:0] tag, int count,
                                       int last_sector_cycles, string description);
      logic [31:0] value;
      longint last_word;
      longint latency;
      longint first_latency;
      longint worst_latency;
      logic [11:0] worst_tag;
      paired_event pair;
      int settle;
      align_streams();
      for (int index = 0; index < count; index++) begin
        r_plan.tag = tag + 12'(index);
        p_plan.tag = r_plan.tag;
        queue_event(r_plan);
        queue_event(p_plan);
      end
      last_word = streams[SENSOR_R].next_cycle - 1;
      poll_events = model.events;
      end_events.delete();
      end_cycles.delete();
      end_latency.delete();
      while (stream_left(SENSOR_R) != 0)
        poll_last();

      // the last sector is written at most 24 cycles after the last word, and 120 cycles cover the lanes' depth
      settle = 24 + last_sector_cycles + 120;
      wait_until(last_word + settle);
      poll_last();
      read_reg(ADDR_TRUNCATED, value);
      if (value !== 32'd0)
        fail($sformatf("TRUNCATED reads %0d after %0d back-to-back events %s, expected 0", value, count, description));

      // identical events end a fixed time after their last word while pairing keeps up
      first_latency = -1;
      worst_latency = -1;
      foreach (end_events[index]) begin
        pair = model.paired_at(end_events[index]);
        if (pair == null || !pair.computed)
          continue;
        latency = longint'(end_cycles[index]) + core_release_cycle - pair.ready_cycle;
        if (first_latency < 0)
          first_latency = latency;
        if (latency > worst_latency) begin
          worst_latency = latency;
          worst_tag = pair.tag;
        end
      end
      if (first_latency < 0 || end_events.size() < count / 2)
        fail($sformatf("bench: only %0d of %0d back-to-back events were seen ending", end_events.size(), count));
      else if (worst_latency > first_latency + LANES)
        fail($sformatf("pairing of event %h ends %0d cycles after its last word, %0d later than the first of %0d %s",
                       worst_tag, worst_latency, worst_latency - first_latency, count,
                       {"back-to-back events ", description}));
      read_reg(ADDR_STATUS, value);
      if (value[2] !== 1'b0)
        fail($sformatf("PAIR_BUSY is still high %0d cycles after the last word of %0d back-to-back events %s", settle,
                       count, description));
      wait_quiet();
      check_registers();
    endtask

    // r clusters 0 to 15 of a sector at R[15:6] = 0 to 15, and each phi cluster keeps a range of them
    function automatic void burst_range(int variant, int sector, int index, output int first, output int last);
      int lane;
      lane = index % LANES;
      first = lane * (16 / LANES) + (lane < 16 % LANES ? lane : 16 % LANES);
      last = first + 16 / LANES - (lane < 16 % LANES ? 0 : 1);
      if (sector == 0 && index < LANES && variant == 1) begin
        first = 0;
        last = lane == 0 ? 15 : 0;
      end
      if (sector == 0 && index < LANES && variant == 2) begin
        first = 0;
        last = lane < 4 ? 3 : 2;
      end

      // the last batch of sector 3 gives the extra pairs back, so that every event keeps 256
      if (sector == SECTORS - 1 && index >= 3 * LANES && variant == 1 && last > 16 - LANES)
        last = 16 - LANES;
      if (sector == SECTORS - 1 && index >= 3 * LANES && variant == 2 && last > 27 - 3 * LANES)
        last = 27 - 3 * LANES;
      if (last < first) begin
        first = 1023;
        last = 0;
      end
    endfunction

    // In the base input exactly one pair is kept in every issue cycle. The first batch of sector 0 then keeps
    // LANES - 1 more in its first cycle, or 3 LANES more over its first four cycles, which the lanes must absorb.
    task automatic check_kept_bursts(logic [11:0] tag, int count);
      planned_event r_plan;
      planned_event p_plan;
      planned_event plans[$];
      string description;
      int first;
      int last;
      int group;
      setup_pairing_case();
      open_sectors();
      for (int sector = 0; sector < SECTORS; sector++) begin
        set_window(sector, 0, 2 * LANES * sector, 2 * LANES * sector + 2 * LANES - 1, 1'b1);
        set_window(sector, 1, 0, 0, 1'b0);
      end
      r_plan = flat_event(SENSOR_R, tag);
      p_plan = flat_event(SENSOR_PHI, tag);
      for (int sector = 0; sector < SECTORS; sector++) begin
        for (int index = 0; index < 16; index++)
          set_hit(r_plan, 512 * sector + 8 * index, 100);
        for (int index = 0; index < 4 * LANES; index++)
          set_hit(p_plan, 16 * LANES * sector + 4 * index, 100);
      end

      for (int variant = 0; variant < 3; variant++) begin
        set_ctrl(32'h0);
        for (int sector = 0; sector < SECTORS; sector++)
          for (int index = 0; index < 4 * LANES; index++)
            if (variant == 0 || (sector == 0 && index < LANES) || (sector == SECTORS - 1 && index >= 3 * LANES)) begin
              group = 4 * LANES * sector + index;
              burst_range(variant, sector, index, first, last);
              write_geometry(group, geometry_word(32 * group, 0, 8, first, last));
            end
        set_ctrl(32'hF);
        case (variant)
          0: description = "that keep one pair in every issue cycle";
          1: description = $sformatf("whose first batch keeps %0d pairs in one issue cycle", LANES);
          default: description = $sformatf("whose first batch keeps %0d pairs in four issue cycles", 3 * LANES + 4);
        endcase
        stream_back_to_back(r_plan, p_plan, tag + 12'(count * variant), count, 64, description);
        if (model.last_event().tests != 256 * LANES || model.last_event().kept != 256)
          fail($sformatf("bench: the burst input makes %0d tests and %0d kept pairs an event",
                         model.last_event().tests, model.last_event().kept));
      end
    endtask

    // Sector 2 keeps every pair, so the result queue holds its third batch while sector 3's second batch is read.
    // That batch lands while the first still waits and is dropped, and the first starts issue in the next cycle.
    // The batch begun then must still be loaded, and the event must end whole within a fixed time.
    task automatic check_batch_after_drop();
      planned_event r_plan;
      planned_event p_plan;
      planned_event plans[$];
      logic [11:0] tag;
      logic [31:0] events_read;
      logic [31:0] tests_read;
      logic [31:0] status_read;
      longint last_word;
      int sent;
      setup_pairing_case();
      open_sectors();
      whole_windows();
      tag = unused_tags(12'h600, 1);
      r_plan = flat_event(SENSOR_R, tag);
      p_plan = flat_event(SENSOR_PHI, tag);
      for (int index = 0; index < 4; index++)
        set_hit(r_plan, 1025 + 4 * index, 200 + index);
      set_hit(r_plan, 1537, 200);
      for (int index = 0; index < 13; index++)
        set_hit(p_plan, 2 + 4 * index, 300 + index);
      plans.push_back(p_plan);
      load_angle_geometry(plans);
      set_ctrl(32'hF);
      queue_slot(r_plan, p_plan, 0, 0);
      last_word = streams[SENSOR_R].next_cycle - 1;

      // pairing ends 30 cycles after the last word, and 65 points take 65 cycles at the output
      wait_until(last_word + 400);
      read_reg(ADDR_EVENTS, events_read);
      read_reg(ADDR_LAST_TESTS, tests_read);
      read_reg(ADDR_STATUS, status_read);
      sent = model.by_tag.exists(int'(tag)) ? model.by_tag[int'(tag)].received : 0;
      if (sent != 65)
        fail($sformatf("%0d of 65 space points of event %h sent 400 cycles after its last word", sent, tag));
      if (events_read !== 32'd1)
        fail($sformatf("EVENTS reads %0d 400 cycles after the last word of event %h, expected 1", events_read, tag));
      if (tests_read !== 32'd65)
        fail($sformatf("LAST_TESTS reads %0d 400 cycles after the last word of event %h, expected 65", tests_read,
                       tag));
      if (status_read !== 32'd0)
        fail($sformatf("STATUS reads %h 400 cycles after the last word of event %h, expected 0", status_read, tag));
      wait_quiet();
      check_registers();
      if (model.last_event() == null || model.last_event().tests != 65 || model.last_event().kept != 65)
        fail("bench: the dropped-batch input does not make 65 tests that keep every pair");
    endtask

    // clusters on both sides of every edge
    task automatic test_edges();
      planned_event r_plans[$];
      planned_event p_plans[$];
      planned_event event_plan;
      logic [11:0] tag;
      start_block(1'b0);
      init_pedestals();
      configure_standard(77);
      write_reg(ADDR_R_GEOM, {16'd256, 16'd20000});
      open_sectors();
      set_window(0, 0, 74, 79, 1'b1);
      set_window(0, 1, 0, 0, 1'b0);
      set_window(1, 0, 29, 33, 1'b1);
      set_window(1, 1, 31, 40, 1'b1);
      set_window(2, 0, 250, 255, 1'b1);
      set_window(2, 1, 127, 128, 1'b1);
      set_window(3, 0, 0, 1, 1'b1);
      set_window(3, 1, 250, 255, 1'b1);
      load_pedestals(SENSOR_R);
      load_pedestals(SENSOR_PHI);
      tag = 12'($urandom);

      // r sector edges and the event's last strip
      event_plan = new_event(SENSOR_R, tag);
      add_seeds(event_plan, 509, 6);
      add_member(event_plan, 1022);
      add_seeds(event_plan, 1023, 2);
      add_member(event_plan, 1025);
      add_seeds(event_plan, 1532, 8);
      add_seeds(event_plan, 2046, 2);
      r_plans.push_back(event_plan);

      // phi boundary at word 77 and the edges of window [29, 33]
      event_plan = new_event(SENSOR_PHI, tag);
      add_seeds(event_plan, 613, 6);
      add_seeds(event_plan, 228, 2);
      add_seeds(event_plan, 238, 2);
      add_seeds(event_plan, 264, 4);
      add_seeds(event_plan, 270, 2);
      add_seeds(event_plan, 2046, 2);
      p_plans.push_back(event_plan);

      // the next event's first strips
      event_plan = new_event(SENSOR_R, tag + 12'd1);
      add_seeds(event_plan, 0, 2);
      add_seeds(event_plan, 1800, 1);
      r_plans.push_back(event_plan);
      event_plan = new_event(SENSOR_PHI, tag + 12'd1);
      add_seeds(event_plan, 0, 1);
      add_seeds(event_plan, 605, 1);
      p_plans.push_back(event_plan);

      // one phi segment: the same run is cut in other places
      event_plan = new_event(SENSOR_R, tag + 12'd2);
      add_seeds(event_plan, 300, 1);
      add_seeds(event_plan, 1200, 2);
      r_plans.push_back(event_plan);
      event_plan = new_event(SENSOR_PHI, tag + 12'd2);
      add_seeds(event_plan, 613, 6);
      add_seeds(event_plan, 1023, 2);
      p_plans.push_back(event_plan);

      load_open_geometry(p_plans);
      set_ctrl(32'h7);
      align_streams();
      queue_event(r_plans[0]);
      queue_event(p_plans[0]);
      queue_event(r_plans[1]);
      queue_event(p_plans[1]);
      wait_quiet();
      check_registers();

      set_ctrl(32'h5);
      write_reg(ADDR_P_BOUNDARY, 32'd0);
      set_ctrl(32'h7);
      queue_slot(r_plans[2], p_plans[2], 0, 0);
      wait_quiet();
      check_registers();

      check_short_batches(tag + 12'd3, 24);
    endtask

    // Sectors of LANES r clusters take LANES cycles a batch, so that events of 64 / LANES batches a sector keep up
    // with a back-to-back stream. The sector bounds keep no pair.
    task automatic check_short_batches(logic [11:0] tag, int count);
      planned_event r_plan;
      planned_event p_plan;
      planned_event plans[$];
      int phi_count;
      int window_words;
      phi_count = 64 / LANES * LANES;
      window_words = (phi_count + 1) / 2;
      setup_pairing_case();
      for (int sector = 0; sector < SECTORS; sector++) begin
        set_sector(sector, 16'hFFFF, 16'hFFFF);
        set_window(sector, 0, window_words * sector, window_words * sector + window_words - 1, 1'b1);
        set_window(sector, 1, 0, 0, 1'b0);
      end
      r_plan = flat_event(SENSOR_R, tag);
      p_plan = flat_event(SENSOR_PHI, tag);
      for (int sector = 0; sector < SECTORS; sector++) begin
        for (int index = 0; index < LANES; index++)
          set_hit(r_plan, 512 * sector + 4 * index, 100);
        for (int index = 0; index < phi_count; index++)
          set_hit(p_plan, 8 * window_words * sector + 4 * index, 100);
      end
      plans.push_back(p_plan);
      load_angle_geometry(plans);
      set_ctrl(32'hF);
      stream_back_to_back(r_plan, p_plan, tag, count, phi_count,
                          $sformatf("of %0d r and %0d phi clusters a sector", LANES, phi_count));
      if (model.last_event().tests != SECTORS * LANES * phi_count || model.last_event().kept != 0)
        fail($sformatf("bench: the short-batch input makes %0d tests and %0d kept pairs an event",
                       model.last_event().tests, model.last_event().kept));
    endtask

    // tags: missing events, skewed headers, the modular compare
    task automatic test_tags();
      planned_event r_plans[$];
      planned_event p_plans[$];
      int r_tags[$];
      int p_tags[$];
      int skews[$];
      planned_event r_plan;
      planned_event p_plan;
      start_block(1'b0);
      init_pedestals();
      setup_light();
      r_tags = {100, 101, 102, 103, 104, 105, 106, 107, 108, -1, 110, 120, 121, 122, 123, 4094, 4095, 0, 1, -1, 3,
                200, 201};
      p_tags = {100, 101, -1, 103, 104, 105, 106, -1, 108, 109, 110, -1, -1, -1, 123, 4094, -1, 0, 1, 2, 3, 200,
                201};
      skews = {0, 0, 0, 60, 60, -80, -80, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 300, -300};
      foreach (r_tags[index]) begin
        r_plans.push_back(r_tags[index] < 0 ? null : light_r_event(12'(r_tags[index])));
        p_plans.push_back(p_tags[index] < 0 ? null : light_p_event(12'(p_tags[index])));
      end
      load_open_geometry(p_plans);
      set_ctrl(32'h7);
      foreach (r_plans[index])
        queue_slot(r_plans[index], p_plans[index], skews[index], 150);
      while (stream_left(SENSOR_R) != 0)
        poll_last();
      wait_quiet();
      check_registers();
      if (model.unpaired[SENSOR_R] != 6 || model.unpaired[SENSOR_PHI] != 2)
        fail($sformatf("bench: the tag sequence leaves %0d r and %0d phi halves unpaired", model.unpaired[SENSOR_R],
                       model.unpaired[SENSOR_PHI]));
    endtask

    // back-pressure
    function automatic planned_event full_r_event(logic [11:0] tag, int per_sector);
      planned_event event_plan;
      event_plan = new_event(SENSOR_R, tag);
      for (int sector = 0; sector < SECTORS; sector++)
        for (int index = 0; index < per_sector; index++)
          add_seeds(event_plan, 8 * (64 * sector + 8 * index + 2) + $urandom_range(3), 1 + $urandom_range(3));
      return event_plan;
    endfunction

    task automatic test_backpressure();
      planned_event r_plans[$];
      planned_event p_plans[$];
      planned_event tiny_r;
      planned_event tiny_p;
      logic [11:0] tag;
      logic [31:0] value;
      logic [31:0] events_read;
      bit error;
      longint start;
      longint span;
      start_block(1'b0);
      init_pedestals();
      setup_light();
      tag = 12'($urandom);

      // every pair kept: 8 r clusters a sector against 8 phi clusters
      for (int index = 0; index < 3; index++) begin
        r_plans.push_back(full_r_event(tag + 12'(index), 8));
        p_plans.push_back(light_p_event(tag + 12'(index)));
      end
      tiny_r = new_event(SENSOR_R, tag + 12'd3);
      add_seeds(tiny_r, 40, 2);
      tiny_p = new_event(SENSOR_PHI, tag + 12'd3);
      add_seeds(tiny_p, 8 * 2 + 1, 1);
      add_seeds(tiny_p, 8 * 9 + 3, 2);
      p_plans.push_back(tiny_p);
      load_open_geometry(p_plans);
      set_ctrl(32'h7);

      // random readiness
      ready_mode = 1;
      ready_percent = 30;
      queue_slot(r_plans[0], p_plans[0], 0, 0);
      wait_streams();
      wait_quiet();

      // held low through the event's pairing
      ready_mode = 2;
      queue_slot(r_plans[1], p_plans[1], 0, 0);
      wait_streams();
      wait_cycles(1500);
      read_reg(ADDR_STATUS, value);
      if (value[2] !== 1'b1)
        fail($sformatf("STATUS reads %h while space points wait at the output", value));
      ready_mode = 0;
      wait_quiet();
      check_registers();

      // pairing that holds a stalled event refuses its registers after PAIR_EN is cleared, and the event finishes
      ready_mode = 2;
      queue_slot(r_plans[2], p_plans[2], 0, 0);
      wait_streams();
      wait_cycles(200);
      set_ctrl(32'h3);
      read_reg(ADDR_STATUS, value);
      if (value[2] !== 1'b1)
        fail($sformatf("STATUS reads %h while pairing holds a stalled event", value));
      write_expect(ADDR_R_GEOM, 32'h1234_5678, EXPECT_ERROR, error);
      write_expect(ADDR_SECTOR, 32'h0, EXPECT_ERROR, error);
      read_expect(ADDR_GEOMETRY + 16'd8, EXPECT_ERROR, value, error);
      write_expect(ADDR_GEOMETRY + 16'd8, 32'h0, EXPECT_ERROR, error);
      ready_mode = 0;
      wait_quiet();
      check_registers();
      write_reg(ADDR_R_GEOM, {16'd256, 16'd20000});

      // above one kept pair in eight: the output paces pairing, and nothing is lost
      r_plans.delete();
      p_plans.delete();
      set_ctrl(32'h0);
      load_workload_geometry(4);
      configure_sensors(5, 3, 120, 40, 100, 35, 64);
      write_reg(ADDR_R_GEOM, {16'd768, 16'd20480});
      workload_windows(LANES);
      set_ctrl(32'h7);
      end_events.delete();
      end_cycles.delete();
      end_latency.delete();
      poll_events = model.events;
      for (int index = 0; index < 6; index++) begin
        r_plans.push_back(workload_r_event(tag + 12'd4 + 12'(index)));
        p_plans.push_back(workload_p_event(tag + 12'd4 + 12'(index)));
        check_workload_plan(r_plans[index], p_plans[index]);
        queue_slot(r_plans[index], p_plans[index], 0, 600 - WORDS);
      end
      start = core_cycle;
      while (stream_left(SENSOR_R) != 0 || core_cycle - start < 200)
        poll_last();
      wait_quiet();
      check_registers();
      for (int index = model.paired.size() - 6; index < model.paired.size(); index++)
        if (model.paired[index].kept != 64 * LANES)
          fail($sformatf("bench: the stream at one in four keeps %0d pairs", model.paired[index].kept));
      if (end_latency.size() != 0) begin
        longint total;
        total = 0;
        foreach (end_latency[index])
          total += end_latency[index];
        $display("FIGURE stalled_pairing_cycles %0.1f", real'(total) / real'(end_latency.size()));
      end

      check_stop_while_issuing();
    endtask

    // With sp_ready high one cycle in three, the event two later stops a long event while it still issues, and
    // the event between them must still be paired whole.
    task automatic check_stop_while_issuing();
      planned_event r_plans[$];
      planned_event p_plans[$];
      int r_strips[$];
      int p_strips[$];
      logic [11:0] tag;
      logic [31:0] value;
      longint start;
      setup_pairing_case();
      open_sectors();
      whole_windows();
      tag = unused_tags(12'h200, 3);
      for (int index = 0; index < 3; index++) begin
        r_plans.push_back(flat_event(SENSOR_R, tag + 12'(index)));
        p_plans.push_back(flat_event(SENSOR_PHI, tag + 12'(index)));
      end
      for (int index = 0; index < 20; index++) begin
        set_hit(r_plans[0], 60 * index + 7, 200 + index);
        set_hit(p_plans[0], 64 * index + 3, 300 + index);
      end
      r_strips = {11, 511, 1011, 1511};
      p_strips = {9, 409, 809, 1209};
      for (int plan = 1; plan < 3; plan++)
        for (int index = 0; index < 4; index++) begin
          set_hit(r_plans[plan], r_strips[index], 220 + index);
          set_hit(p_plans[plan], p_strips[index], 330 + index);
        end
      load_angle_geometry(p_plans);
      set_ctrl(32'hF);
      poll_events = model.events;

      // the first event may be stopped, the other two must not be
      ready_mode = 3;
      model.truncation_allowed = 1'b1;
      align_streams();
      start = streams[SENSOR_R].next_cycle;
      queue_slot(r_plans[0], p_plans[0], 0, 0);
      queue_slot(r_plans[1], p_plans[1], 0, 760);
      queue_slot(r_plans[2], p_plans[2], 0, 0);
      wait_until(start + WORDS / 2);
      model.truncation_allowed = 1'b0;
      while (stream_left(SENSOR_R) != 0)
        poll_last();
      wait_cycles(600);
      poll_last();
      read_reg(ADDR_STATUS, value);
      if (value[2] !== 1'b0)
        fail($sformatf("PAIR_BUSY is still high 600 cycles after the last word of event %h, two after stopped event %h",
                       tag + 12'd2, tag));
      ready_mode = 0;
      wait_quiet();
      check_registers();
      read_reg(ADDR_TRUNCATED, value);
      if (value == 32'd0)
        fail($sformatf("bench: event %h was not stopped while it issued", tag));
    endtask

    // framing: short, long and gapped events
    task automatic test_framing();
      planned_event r_plans[$];
      planned_event p_plans[$];
      planned_event event_plan;
      stream_word_t word;
      logic [11:0] tag;
      start_block(1'b0);
      init_pedestals();
      setup_light();
      tag = 12'($urandom);
      make_light(9, tag, r_plans, p_plans);
      load_open_geometry(p_plans);
      set_ctrl(32'h7);

      // a normal event
      queue_slot(r_plans[0], p_plans[0], 0, 200);

      // a short r event: the next header arrives as word 200
      align_streams();
      for (int index = 0; index < 200; index++)
        push_word(SENSOR_R, event_word(r_plans[1], index));
      queue_event(r_plans[2]);
      queue_event(p_plans[1]);
      queue_idle(SENSOR_PHI, 200 - WORDS);
      queue_event(p_plans[2]);
      align_streams();
      queue_idle(SENSOR_R, 300);
      queue_idle(SENSOR_PHI, 300);

      // a long phi event: forty words more
      align_streams();
      queue_event(r_plans[3]);
      queue_event(p_plans[3]);
      for (int index = 0; index < 40; index++) begin
        word = event_word(p_plans[3], 100 + index);
        word.header = 1'b0;
        push_word(SENSOR_PHI, word);
      end
      align_streams();
      queue_idle(SENSOR_R, 300);
      queue_idle(SENSOR_PHI, 300);

      // gaps, in the last word too
      r_plans[4].gap[1] = 1'b1;
      r_plans[4].gap[100] = 1'b1;
      r_plans[4].gap[255] = 1'b1;
      for (int index = 64; index < 68; index++)
        p_plans[4].gap[index] = 1'b1;
      p_plans[4].gap[254] = 1'b1;
      queue_slot(r_plans[4], p_plans[4], 0, 300);

      // a header with valid low while idle starts nothing
      align_streams();
      word = event_word(r_plans[5], 0);
      word.valid = 1'b0;
      push_word(SENSOR_R, word);
      queue_idle(SENSOR_R, 20);
      queue_slot(r_plans[5], p_plans[5], 0, 300);
      wait_quiet();
      check_registers();

      // words while r is disabled are neither taken nor counted
      set_ctrl(32'h6);
      queue_slot(r_plans[6], p_plans[6], 0, 0);
      for (int index = 0; index < 30; index++) begin
        word = event_word(r_plans[6], 10 + index);
        word.header = 1'b0;
        push_word(SENSOR_R, word);
      end
      align_streams();
      queue_idle(SENSOR_R, 300);
      queue_idle(SENSOR_PHI, 300);
      wait_quiet();
      set_ctrl(32'h7);
      queue_slot(r_plans[7], p_plans[7], 0, 300);
      queue_slot(r_plans[8], p_plans[8], 0, 0);
      wait_quiet();
      check_registers();
      if (model.framing[SENSOR_R] != 201 || model.framing[SENSOR_PHI] != 40 || model.gaps[SENSOR_R] != 3
          || model.gaps[SENSOR_PHI] != 5)
        fail($sformatf("bench: framing counts %0d %0d gaps %0d %0d", model.framing[0], model.framing[1], model.gaps[0],
                       model.gaps[1]));
    endtask

    // register map, locks, sizes and the bus protocol
    task automatic expect_unlisted(logic [15:0] address, bit write);
      logic [31:0] value;
      bit error;
      if (model.is_listed(address))
        return;
      if (write) begin
        write_expect(address, 32'($urandom), EXPECT_ERROR, error);
      end else begin
        read_expect(address, EXPECT_ERROR, value, error);
      end
    endtask

    task automatic sized_transfer(logic [15:0] address, bit write, logic [2:0] size);
      logic [31:0] value;
      bit error;
      bit lost;
      bus_transfer(address, write, size, 2'b10, 32'hFFFF_FFFF, value, error, lost);
      if (!error || lost)
        fail($sformatf("%s of %h with hsize %0d got OKAY", write ? "write" : "read", address, size));
    endtask

    task automatic check_locked(int unit);
      logic [15:0] registers[$];
      logic [15:0] tables[$];
      logic [31:0] value;
      bit error;
      case (unit)
        OWNER_R: begin
          registers = {ADDR_R_XTALK, ADDR_R_THR};
          tables = {table_address(0, 0, 0, 0), table_address(0, 1, 255, 1), table_address(0, 0, 170, 1)};
        end
        OWNER_PHI: begin
          registers = {ADDR_P_XTALK, ADDR_P_THR, ADDR_P_BOUNDARY};
          tables = {table_address(1, 0, 0, 1), table_address(1, 1, 255, 0), table_address(1, 1, 85, 0)};
        end
        default: begin
          registers = {ADDR_R_GEOM, ADDR_SECTOR, ADDR_SECTOR + 16'd12, ADDR_PHI_WIN, ADDR_PHI_WIN + 16'h1C};
          tables = {ADDR_GEOMETRY, ADDR_GEOMETRY + 16'h0FFC, ADDR_GEOMETRY + 16'h0804};
        end
      endcase
      foreach (registers[index]) begin
        write_expect(registers[index], 32'($urandom), EXPECT_ERROR, error);
        check_reg(registers[index]);
      end
      foreach (tables[index]) begin
        write_expect(tables[index], 32'($urandom), EXPECT_ERROR, error);
        read_expect(tables[index], EXPECT_ERROR, value, error);
      end
    endtask

    task automatic test_bus();
      logic [15:0] writable[$];
      logic [15:0] readonly[$];
      logic [15:0] probes[$];
      logic [15:0] tables[$];
      logic [15:0] address;
      logic [31:0] value;
      logic [31:0] patterns[$];
      logic [31:0] expected;
      int judge;
      planned_event event_plan;
      bit error;
      bit lost;
      start_block(1'b0);
      init_pedestals();

      // every writable register takes and returns its fields
      writable = {ADDR_CTRL, ADDR_R_XTALK, ADDR_R_THR, ADDR_P_XTALK, ADDR_P_THR, ADDR_P_BOUNDARY, ADDR_R_GEOM};
      for (int sector = 0; sector < SECTORS; sector++) begin
        writable.push_back(ADDR_SECTOR + 16'(4 * sector));
        for (int window = 0; window < WINDOWS; window++)
          writable.push_back(ADDR_PHI_WIN + 16'(8 * sector + 4 * window));
      end
      patterns = {32'hFFFF_FFFF, 32'h0000_0000, 32'hAAAA_AAAA, 32'h5555_5555, 32'($urandom), 32'($urandom)};
      foreach (writable[index])
        if (writable[index] != ADDR_CTRL)
          foreach (patterns[pattern]) begin
            write_reg(writable[index], patterns[pattern]);
            check_reg(writable[index]);
          end
      foreach (patterns[pattern]) begin
        write_reg(ADDR_CTRL, patterns[pattern] & 32'hFFFF_FFF7);
        check_reg(ADDR_CTRL);
      end
      write_reg(ADDR_CTRL, 32'h0);

      // read-only registers refuse writes and keep their values
      readonly = {ADDR_ID, ADDR_STATUS, ADDR_CYCLE, ADDR_EVENTS, ADDR_LAST_TAG, ADDR_LAST_TESTS, ADDR_LAST_POINTS,
                  ADDR_LAST_END, ADDR_TESTS, ADDR_POINTS, ADDR_DROP_QUEUE, ADDR_DROP_CAP, ADDR_UNPAIRED,
                  ADDR_TRUNCATED, ADDR_FRAMING, ADDR_GAPS, ADDR_CLUSTERS};
      foreach (readonly[index]) begin
        write_expect(readonly[index], 32'hFFFF_FFFF, EXPECT_ERROR, error);
        check_reg(readonly[index]);
      end

      // sizes and alignment
      for (int size = 0; size < 8; size++)
        if (size != 2) begin
          sized_transfer(ADDR_R_GEOM, 1'b1, 3'(size));
          sized_transfer(ADDR_ID, 1'b0, 3'(size));
          sized_transfer(table_address(0, 0, 3, 0), 1'b1, 3'(size));
        end
      check_reg(ADDR_R_GEOM);
      for (int offset = 1; offset < 4; offset++) begin
        expect_unlisted(ADDR_R_GEOM + 16'(offset), 1'b1);
        expect_unlisted(ADDR_ID + 16'(offset), 1'b0);
        expect_unlisted(ADDR_GEOMETRY + 16'(offset), 1'b0);
      end
      check_reg(ADDR_R_GEOM);

      // unlisted addresses, one address bit away from listed ones
      probes = {ADDR_ID, ADDR_CTRL, ADDR_P_BOUNDARY, ADDR_R_GEOM, ADDR_SECTOR + 16'd12, ADDR_PHI_WIN + 16'h1C,
                ADDR_CYCLE, ADDR_CLUSTERS, ADDR_R_TABLE0, ADDR_GEOMETRY + 16'h0FFC};
      foreach (probes[index])
        for (int bit_index = 2; bit_index < 16; bit_index++) begin
          address = probes[index] ^ (16'd1 << bit_index);
          expect_unlisted(address, 1'b0);
          if (bit_index % 3 == 0)
            expect_unlisted(address, 1'b1);
        end
      for (int offset = 0; offset < 8; offset++)
        expect_unlisted(16'h0060 + 16'(4 * offset), 1'b0);
      foreach (writable[index])
        check_reg(writable[index]);

      // tables while disabled: both halves of each word are kept apart
      tables = {table_address(0, 0, 0, 0), table_address(0, 0, 255, 0), table_address(0, 1, 85, 0),
                table_address(0, 1, 170, 0), table_address(1, 0, 1, 0), table_address(1, 0, 254, 0),
                table_address(1, 1, 128, 0), table_address(1, 1, 127, 0), ADDR_GEOMETRY, ADDR_GEOMETRY + 16'h0FF8,
                ADDR_GEOMETRY + 16'h0800, ADDR_GEOMETRY + 16'h0558};
      foreach (tables[index]) begin
        write_reg(tables[index], 32'($urandom));
        write_reg(tables[index] + 16'd4, 32'($urandom));
        check_reg(tables[index]);
        check_reg(tables[index] + 16'd4);
        write_reg(tables[index], 32'($urandom));
        check_reg(tables[index] + 16'd4);
        check_reg(tables[index]);
      end

      // scan_mode holds the memory enables low, so a table write in that mode leaves every table as it was
      scan_mode = 1'b1;
      repeat (2) @(negedge hclk);
      foreach (tables[index]) begin
        model.expected_register(tables[index], expected, judge);
        bus_transfer(tables[index], 1'b1, 3'd2, 2'b10, ~expected, value, error, lost);
      end
      scan_mode = 1'b0;
      repeat (2) @(negedge hclk);
      foreach (tables[index]) begin
        check_reg(tables[index]);
        check_reg(tables[index] + 16'd4);
      end

      // each enable locks its unit's registers and tables, and only those
      set_ctrl(32'h1);
      check_locked(OWNER_R);
      write_reg(ADDR_P_XTALK, 32'd9);
      write_reg(ADDR_R_GEOM, 32'h0102_0304);
      set_ctrl(32'h2);
      check_locked(OWNER_PHI);
      write_reg(ADDR_R_XTALK, 32'd7);
      write_reg(table_address(0, 0, 0, 0), 32'h1357_9BDF);
      set_ctrl(32'h4);
      check_locked(OWNER_PAIR);
      write_reg(ADDR_P_BOUNDARY, 32'd33);
      write_reg(table_address(1, 1, 127, 0), 32'h2468_ACE0);
      set_ctrl(32'h0);
      foreach (tables[index]) begin
        check_reg(tables[index]);
        check_reg(tables[index] + 16'd4);
      end
      foreach (writable[index])
        check_reg(writable[index]);

      // a busy unit refuses writes after its enable is cleared; no cluster can form at the reset thresholds
      write_reg(ADDR_R_THR, 32'h07FF_07FF);
      write_reg(ADDR_P_THR, 32'h07FF_07FF);
      set_ctrl(32'h1);
      event_plan = new_event(SENSOR_R, 12'h123);
      queue_slot(event_plan, null, 0, 0);
      wait_stream_left(SENSOR_R, 200);
      set_ctrl(32'h0);
      read_reg(ADDR_STATUS, value);
      if (value !== 32'h1)
        fail($sformatf("STATUS reads %h in the middle of an r event", value));
      write_expect(ADDR_R_XTALK, 32'd3, EXPECT_ERROR, error);
      read_expect(table_address(0, 0, 0, 0), EXPECT_ERROR, value, error);
      write_reg(ADDR_P_XTALK, 32'd2);
      wait_streams();
      wait_cycles(100);
      check_reg(ADDR_STATUS);
      write_reg(ADDR_R_XTALK, 32'd3);
      set_ctrl(32'h2);
      event_plan = new_event(SENSOR_PHI, 12'h124);
      queue_slot(null, event_plan, 0, 0);
      wait_stream_left(SENSOR_PHI, 200);
      set_ctrl(32'h0);
      read_reg(ADDR_STATUS, value);
      if (value !== 32'h2)
        fail($sformatf("STATUS reads %h in the middle of a phi event", value));
      write_expect(ADDR_P_BOUNDARY, 32'd3, EXPECT_ERROR, error);
      read_expect(table_address(1, 1, 255, 1), EXPECT_ERROR, value, error);
      wait_streams();
      wait_cycles(100);
      write_reg(ADDR_P_BOUNDARY, 32'd3);
      check_registers();

      // IDLE and BUSY get a zero-wait OKAY, and SEQ is taken like NONSEQ
      bus_transfer(ADDR_R_GEOM, 1'b1, 3'd2, 2'b00, 32'hDEAD_BEEF, value, error, lost);
      bus_transfer(ADDR_R_GEOM, 1'b1, 3'd2, 2'b01, 32'hDEAD_BEEF, value, error, lost);
      bus_transfer(ADDR_ID, 1'b0, 3'd5, 2'b01, 32'h0, value, error, lost);
      if (error)
        fail("BUSY transfer got ERROR");
      check_reg(ADDR_R_GEOM);
      bus_transfer(ADDR_ID, 1'b0, 3'd2, 2'b11, 32'h0, value, error, lost);
      if (error || value !== ID_VALUE)
        fail($sformatf("SEQ read of ID returns %h", value));
      model.begin_write(ADDR_R_GEOM, 32'h4321_8765, core_cycle);
      bus_transfer(ADDR_R_GEOM, 1'b1, 3'd2, 2'b11, 32'h4321_8765, value, error, lost);
      if (error)
        fail("SEQ write got ERROR");
      else
        model.commit_write(ADDR_R_GEOM, 32'h4321_8765);
      check_reg(ADDR_R_GEOM);

      // a transfer to another slave: its wait states hold our address phase
      @(negedge hclk);
      #0.5;
      hsel = 1'b0;
      haddr = ADDR_R_GEOM;
      htrans = 2'b10;
      hwrite = 1'b1;
      hsize = 3'd2;
      @(negedge hclk);
      other_active = 1'b1;
      other_ready = 1'b0;
      hsel = 1'b1;
      haddr = ADDR_R_GEOM;
      htrans = 2'b10;
      hwrite = 1'b1;
      hsize = 3'd2;
      hwdata = 32'hFFFF_FFFF;
      repeat (4) @(negedge hclk);
      other_ready = 1'b1;
      @(posedge hclk);
      #0.5;
      other_active = 1'b0;
      hsel = 1'b0;
      htrans = 2'b00;
      @(negedge hclk);
      hwdata = 32'h0BAD_F00D;
      #0.5;
      while (hready !== 1'b1)
        @(negedge hclk);
      if (hresp !== 1'b0)
        fail("write after another slave's wait states got ERROR");
      else
        model.commit_write(ADDR_R_GEOM, 32'h0BAD_F00D);
      bus_slot = $realtime;
      check_reg(ADDR_R_GEOM);

      // hsel low: the transfer is for another slave and changes nothing
      @(negedge hclk);
      hsel = 1'b0;
      haddr = ADDR_R_GEOM;
      htrans = 2'b10;
      hwrite = 1'b1;
      @(negedge hclk);
      bus_idle();
      hwdata = 32'h1111_1111;
      repeat (3) @(negedge hclk);
      check_reg(ADDR_R_GEOM);

      // CLEAR reads 0 and empties every counter
      write_reg(ADDR_CTRL, 32'h8);
      check_registers();

      check_held_reads();
    endtask

    // With scan_mode at 1 every macro holds the data of its last read. Uniform tables make the held pedestal and
    // geometry words equal to the addressed ones, so only the cluster reads differ from functional mode.
    task automatic check_held_reads();
      planned_event r_plans[$];
      planned_event p_plans[$];
      bit needed[512];
      logic [63:0] geometry;
      logic [63:0] candidate;
      logic [11:0] tag;
      paired_event previous;
      paired_event held;
      bit points[logic [63:0]];
      bit r_parts[logic [25:0]];
      bit p_parts[logic [9:0]];
      bit explained;
      logic [63:0] unexplained[$];
      for (int sensor = 0; sensor < 2; sensor++)
        for (int strip = 0; strip < STRIPS; strip++) begin
          pedestal[sensor][strip] = 250;
          threshold[sensor][strip] = 30;
        end
      configure_standard(64);
      write_reg(ADDR_R_GEOM, {16'd256, 16'd20000});
      open_sectors();
      workload_windows(16);
      load_pedestals(SENSOR_R);
      load_pedestals(SENSOR_PHI);
      tag = 12'h200;
      make_light(4, tag, r_plans, p_plans);
      geometry = geometry_word($urandom_range(16'hFFFF), int'($urandom_range(2000)) - 1000, 2048, 0, 1023);
      foreach (needed[group])
        needed[group] = 1'b0;
      needed_groups(p_plans, needed);
      foreach (needed[group])
        if (needed[group])
          write_geometry(group, geometry);
      set_ctrl(32'h7);

      // two events fill both halves, then the third is paired from the first one's half with scan_mode at 1
      queue_slot(r_plans[0], p_plans[0], 0, 200);
      queue_slot(r_plans[1], p_plans[1], 0, 200);
      wait_quiet();
      model.held_read_tags[int'(tag + 12'd2)] = 1'b1;
      scan_mode = 1'b1;
      repeat (2) @(negedge hclk);
      queue_slot(r_plans[2], p_plans[2], 0, 200);
      wait_quiet();
      scan_mode = 1'b0;
      repeat (2) @(negedge hclk);
      check_registers();

      // at most one record from each of the four buffers, each one that pairing read for the event before
      if (!model.by_tag.exists(int'(tag + 12'd1)) || !model.by_tag.exists(int'(tag + 12'd2))) begin
        fail("bench: the events around the scan_mode event were not paired");
        return;
      end
      previous = model.by_tag[int'(tag + 12'd1)];
      held = model.by_tag[int'(tag + 12'd2)];
      if (held.held_points.size() == 0)
        fail("bench: no space point was paired with scan_mode at 1");
      foreach (held.held_points[index]) begin
        points[held.held_points[index]] = 1'b1;
        r_parts[held.held_points[index][35:10]] = 1'b1;
        p_parts[held.held_points[index][9:0]] = 1'b1;
      end
      if (r_parts.num() > 2 || p_parts.num() > 2 || points.num() > 4)
        fail($sformatf("%0d space points paired with scan_mode at 1 take %0d values, with %0d r and %0d phi records",
                       held.held_points.size(), points.num(), r_parts.num(), p_parts.num()));
      unexplained.delete();
      foreach (points[point]) begin
        explained = 1'b0;
        foreach (previous.r_event.clusters[r_index])
          foreach (previous.p_event.clusters[p_index]) begin
            void'(model.pair_test(held.tag, 0, previous.r_event.clusters[r_index], previous.p_event.clusters[p_index],
                                  candidate));
            if (candidate == point)
              explained = 1'b1;
          end
        if (!explained)
          unexplained.push_back(point);
      end
      if (unexplained.size() != 0)
        fail($sformatf("%0d of %0d space points paired with scan_mode at 1 (first %s) hold records not read before",
                       unexplained.size(), points.num(), hex64(unexplained[0])));

      // the buffers work again once scan_mode has fallen
      queue_slot(r_plans[3], p_plans[3], 0, 0);
      wait_quiet();
      check_registers();
    endtask

    // each reset alone while traffic runs
    task automatic core_reset_pulse(int bus_edges);
      core_rst_n = 1'b0;
      repeat (bus_edges) @(posedge hclk);
      #(2.0 + $urandom_range(9));
      core_rst_n = 1'b1;
    endtask

    task automatic bus_reset_pulse(int bus_edges);
      hresetn = 1'b0;
      repeat (bus_edges) @(posedge hclk);
      @(negedge hclk);
      hresetn = 1'b1;
    endtask

    task automatic test_resets();
      planned_event r_plans[$];
      planned_event p_plans[$];
      logic [11:0] tag;
      logic [31:0] value;
      bit error;
      bit lost;
      start_block(1'b0);
      init_pedestals();
      setup_light();
      tag = 12'($urandom);
      make_light(8, tag, r_plans, p_plans);
      load_open_geometry(p_plans);
      set_ctrl(32'h7);
      foreach (r_plans[index])
        queue_slot(r_plans[index], p_plans[index], 0, 120);

      // hresetn in the middle of a read and of a write, with an access in the first cycle after it
      wait_stream_left(SENSOR_R, 6 * (WORDS + 120));
      fork
        bus_transfer(ADDR_CYCLE, 1'b0, 3'd2, 2'b10, 32'h0, value, error, lost);
        begin
          repeat (4) @(posedge hclk);
          bus_reset_pulse(8);
        end
      join
      bus_slot = $realtime;
      bus_transfer(ADDR_ID, 1'b0, 3'd2, 2'b10, 32'h0, value, error, lost);
      if (error || lost || value !== ID_VALUE)
        fail($sformatf("first read after hresetn returns %h error %b", value, error));
      check_reg(ADDR_R_GEOM);
      wait_stream_left(SENSOR_R, 4 * (WORDS + 120));
      fork
        begin
          model.begin_write(ADDR_CTRL, 32'h7, core_cycle);
          bus_transfer(ADDR_CTRL, 1'b1, 3'd2, 2'b10, 32'h7, value, error, lost);
          model.end_write(ADDR_CTRL);
        end
        begin
          repeat (6) @(posedge hclk);
          bus_reset_pulse(9);
        end
      join
      bus_slot = $realtime;
      bus_transfer(ADDR_R_THR, 1'b0, 3'd2, 2'b10, 32'h0, value, error, lost);
      if (error || lost || value !== {5'd0, 11'd40, 5'd0, 11'd300})
        fail($sformatf("first read after hresetn returns %h error %b", value, error));
      check_reg(ADDR_CTRL);

      // core reset while points flow; a read during it gets ERROR
      wait_stream_left(SENSOR_R, 2 * (WORDS + 120) + 60);
      fork
        core_reset_pulse(10);
        begin
          repeat (4) @(posedge hclk);
          read_expect(ADDR_ID, EXPECT_ERROR, value, error);
        end
      join
      @(negedge hclk);
      #0.5;
      bus_slot = $realtime;
      read_expect(ADDR_ID, EXPECT_EITHER, value, error);
      if (!error && value !== ID_VALUE)
        fail($sformatf("first read after the core reset returns %h", value));
      repeat (5) @(negedge hclk);
      check_registers();
      wait_streams();
      wait_quiet();
      check_registers();

      // the block works again once its tables are loaded
      r_plans.delete();
      p_plans.delete();
      setup_light();
      make_light(4, tag + 12'd100, r_plans, p_plans);
      load_open_geometry(p_plans);
      set_ctrl(32'h7);
      foreach (r_plans[index])
        queue_slot(r_plans[index], p_plans[index], 0, 100);
      wait_quiet();
      check_registers();
    endtask

    // minimum resets from a random start, in every cycle of a transfer
    task automatic test_reset_min();
      logic [31:0] value;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] other;
      bit error;
      bit lost;
      start_block(1'b1);
      for (int kind = 0; kind < 3; kind++)
        for (int offset = 0; offset < 15; offset++) begin
          old_value = 32'($urandom);
          new_value = ~old_value;
          other = 32'($urandom) & 32'h07FF_07FF;
          write_reg(ADDR_R_GEOM, old_value);
          write_reg(ADDR_R_THR, other);
          fork
            begin
              model.begin_write(ADDR_R_GEOM, new_value, core_cycle);
              bus_transfer(ADDR_R_GEOM, 1'b1, 3'd2, 2'b10, new_value, value, error, lost);
            end
            begin
              @(posedge hclk);
              repeat (offset) @(posedge hclk);
              #($urandom_range(19));
              if (kind == 0) begin
                core_reset_pulse(4);
              end else if (kind == 1) begin
                bus_reset_pulse(8);
              end else begin
                fork
                  core_reset_pulse(4);
                  bus_reset_pulse(8);
                join
              end
            end
          join

          // an access in the first cycle after the reset ends
          if (kind == 1) begin
            bus_slot = $realtime;
            read_expect(ADDR_R_THR, EXPECT_OKAY, value, error);
            if (value !== other)
              fail($sformatf("first read after hresetn returns %h, expected %h", value, other));
            read_reg(ADDR_R_GEOM, value);
            if (value !== old_value && value !== new_value)
              fail($sformatf("R_GEOM reads %h after a write cut by hresetn, expected %h or %h", value, old_value,
                             new_value));
            else if (value === new_value)
              model.commit_write(ADDR_R_GEOM, new_value);
          end else begin
            if (kind == 2)
              bus_slot = $realtime;
            else begin
              @(negedge hclk);
              #0.5;
              bus_slot = $realtime;
            end
            read_expect(ADDR_R_THR, EXPECT_EITHER, value, error);
            if (!error && value !== 32'h07FF_07FF)
              fail($sformatf("first read after the core reset returns %h", value));
            repeat (5) @(negedge hclk);
            check_reg(ADDR_R_GEOM);
            check_reg(ADDR_CTRL);
          end
          model.end_write(ADDR_R_GEOM);
        end

      // a long core reset: ERROR from four cycles after assertion, OKAY five cycles after release
      fork
        core_reset_pulse(40);
        begin
          repeat (4) @(posedge hclk);
          read_expect(ADDR_ID, EXPECT_ERROR, value, error);
          read_expect(ADDR_CTRL, EXPECT_ERROR, value, error);

          // refused at once in the middle, without a request to the core
          repeat (10) @(posedge hclk);
          for (int index = 0; index < 4; index++) begin
            if (index % 2 == 0)
              read_expect(ADDR_R_THR, EXPECT_ERROR, value, error);
            else
              write_expect(ADDR_R_XTALK, 32'd2, EXPECT_ERROR, error);
            if (transfer_waits != 1)
              fail($sformatf("transfer in the middle of a core reset answers after %0d cycles", transfer_waits));
          end
        end
      join
      repeat (5) @(posedge hclk);
      read_expect(ADDR_ID, EXPECT_OKAY, value, error);
      check_registers();
    endtask

    // a sensor disabled and enabled again, a core reset and an enable between skewed headers
    task automatic test_enable();
      planned_event r_plans[$];
      planned_event p_plans[$];
      planned_event event_plan;
      logic [11:0] tag;
      logic [31:0] value;
      longint target;
      start_block(1'b0);
      init_pedestals();
      setup_light();
      tag = 12'($urandom);
      make_light(6, tag, r_plans, p_plans);
      load_open_geometry(p_plans);
      set_ctrl(32'h7);
      queue_slot(r_plans[0], p_plans[0], 0, 200);
      queue_slot(r_plans[1], p_plans[1], 0, 200);
      wait_quiet();
      set_ctrl(32'h5);
      queue_slot(r_plans[2], p_plans[2], 0, 200);
      queue_slot(r_plans[3], p_plans[3], 0, 200);
      wait_quiet();
      set_ctrl(32'h7);
      queue_slot(r_plans[4], p_plans[4], 0, 200);
      queue_slot(r_plans[5], p_plans[5], 0, 200);
      wait_quiet();
      check_registers();
      if (model.unpaired[SENSOR_R] != 2)
        fail("bench: a disabled phi sensor leaves no r halves unpaired");

      // the core reset ends between the r and the phi header
      r_plans.delete();
      p_plans.delete();
      make_light(2, tag + 12'd10, r_plans, p_plans);
      queue_slot(r_plans[0], p_plans[0], 100, 200);
      wait_stream_left(SENSOR_R, stream_left(SENSOR_R) - 40);
      core_rst_n = 1'b0;
      wait_cycles(50);
      core_rst_n = 1'b1;
      queue_slot(r_plans[1], p_plans[1], -100, 200);
      wait_quiet();
      check_registers();

      // reload, then enable between an r header and a phi header 330 cycles later
      r_plans.delete();
      p_plans.delete();
      setup_light();
      make_light(5, tag + 12'd20, r_plans, p_plans);
      load_open_geometry(p_plans);
      align_streams();
      queue_idle(SENSOR_R, 20);
      queue_idle(SENSOR_PHI, 20);
      target = stream_end(SENSOR_R) + 270;
      queue_event(r_plans[0]);
      queue_idle(SENSOR_R, 450 - WORDS);
      queue_idle(SENSOR_PHI, 330);
      for (int index = 1; index < 5; index++) begin
        queue_event(r_plans[index]);
        queue_idle(SENSOR_R, 450 - WORDS);
      end
      for (int index = 0; index < 5; index++) begin
        queue_event(p_plans[index]);
        queue_idle(SENSOR_PHI, 450 - WORDS);
      end
      while (core_cycle < target)
        @(negedge core_clk);
      set_ctrl(32'h7);
      if (core_cycle > target + 55)
        fail("bench: the enable landed after the phi header");
      wait_quiet();
      check_registers();
      if (model.unpaired[SENSOR_PHI] != 1 || model.events != 4)
        fail($sformatf("bench: the skewed enable leaves %0d phi halves unpaired and %0d events",
                       model.unpaired[SENSOR_PHI], model.events));

      // The clusters of the last r word are written up to 10 cycles after the front end has passed the word on, so
      // a read that reaches the core 15 to 20 cycles after that word must still find R_BUSY high.
      event_plan = new_event(SENSOR_R, tag + 12'd30);
      add_seeds(event_plan, STRIPS - 4, 3);
      set_ctrl(32'h1);
      queue_slot(event_plan, null, 0, 0);
      wait_stream_left(SENSOR_R, 200);
      set_ctrl(32'h0);
      wait_streams();
      wait_cycles(9);
      read_reg(ADDR_STATUS, value);
      if (value[0] !== 1'b1)
        fail($sformatf("STATUS reads %h while the clusters of the last r word are written", value));
      wait_quiet();
      check_registers();
    endtask

    // random events against the model
    function automatic planned_event random_event(int sensor, logic [11:0] tag);
      planned_event event_plan;
      int count;
      int first;
      int length;
      event_plan = new_event(sensor, tag);
      count = 20 + $urandom_range(40);
      for (int index = 0; index < count; index++) begin
        first = $urandom_range(STRIPS - 8);
        length = 1 + $urandom_range(6);
        for (int strip = first; strip < first + length; strip++)
          if ($urandom_range(9) < 4)
            add_seeds(event_plan, strip, 1);
          else
            add_member(event_plan, strip);
      end
      if ($urandom_range(3) == 0)
        for (int index = 0; index < 3; index++)
          event_plan.gap[1 + $urandom_range(WORDS - 2)] = 1'b1;
      return event_plan;
    endfunction

    function automatic int planned_tests(planned_event r_plan, planned_event p_plan);
      cluster_t r_found[$];
      cluster_t p_found[$];
      int r_count;
      int p_count;
      int total;
      model.plan_clusters(SENSOR_R, r_plan.raw, r_found);
      model.plan_clusters(SENSOR_PHI, p_plan.raw, p_found);
      total = 0;
      for (int sector = 0; sector < SECTORS; sector++) begin
        r_count = 0;
        p_count = 0;
        foreach (r_found[index])
          if (r_found[index].close_word / 64 == sector)
            r_count++;
        foreach (p_found[index])
          if (model.in_sector_windows(sector, p_found[index].close_word))
            p_count++;
        total += r_count * p_count;
      end
      return total;
    endfunction

    task automatic test_random();
      planned_event r_plans[$];
      planned_event p_plans[$];
      bit needed[512];
      logic [11:0] tag;
      int low;
      int radial;
      int boundary;
      start_block(1'b0);
      init_pedestals();
      boundary = $urandom_range(3) == 0 ? 0 : 1 + $urandom_range(254);
      configure_sensors($urandom_range(12), $urandom_range(12), 250 + $urandom_range(100), 30 + $urandom_range(30),
                        250 + $urandom_range(100), 30 + $urandom_range(30), boundary);
      write_reg(ADDR_R_GEOM, {16'(64 + $urandom_range(1100)), 16'(16384 + $urandom_range(30000))});
      for (int sector = 0; sector < SECTORS; sector++) begin
        low = $urandom_range(16'hFFFF);
        set_sector(sector, low, low + 16384 + $urandom_range(40000));
        for (int window = 0; window < WINDOWS; window++) begin
          low = $urandom_range(228);
          if ($urandom_range(7) == 0)
            set_window(sector, window, low + 5, low, 1'b1);
          else
            set_window(sector, window, low, low + $urandom_range(27), $urandom_range(7) != 0);
        end
      end
      load_pedestals(SENSOR_R);
      load_pedestals(SENSOR_PHI);
      tag = 12'($urandom);
      for (int index = 0; index < 8; index++) begin
        r_plans.push_back(random_event(SENSOR_R, tag + 12'(index)));
        p_plans.push_back(random_event(SENSOR_PHI, tag + 12'(index)));
      end
      foreach (needed[group])
        needed[group] = 1'b0;
      needed_groups(p_plans, needed);
      foreach (needed[group])
        if (needed[group]) begin
          radial = $urandom_range(700);
          write_geometry(group, geometry_word($urandom_range(16'hFFFF), int'($urandom_range(16'hFFFF)) - 32768,
                                              $urandom_range(12'hFFF), radial, radial + $urandom_range(400)));
        end
      set_ctrl(32'h7);
      ready_mode = 1;
      ready_percent = 75;
      foreach (r_plans[index])
        queue_slot(r_plans[index], p_plans[index], int'($urandom_range(40)) - 20,
                   100 + 2 * planned_tests(r_plans[index], p_plans[index]));
      while (stream_left(SENSOR_R) != 0)
        poll_last();
      ready_mode = 0;
      wait_quiet();
      check_registers();

      check_untested_event();
    endtask

    // An event without a test ends while the long event before it still issues. Every later event must be paired
    // with its own phi clusters.
    task automatic check_untested_event();
      planned_event r_plans[$];
      planned_event p_plans[$];
      logic [11:0] tag;
      logic [31:0] value;
      setup_pairing_case();
      open_sectors();
      whole_windows();
      tag = unused_tags(12'h100, 4);
      for (int index = 0; index < 4; index++) begin
        r_plans.push_back(flat_event(SENSOR_R, tag + 12'(index)));
        p_plans.push_back(flat_event(SENSOR_PHI, tag + 12'(index)));
      end
      for (int index = 0; index < 30; index++) begin
        set_hit(r_plans[0], 60 * index + 7, 200 + index);
        set_hit(p_plans[0], 64 * index + 3, 300 + index);
      end
      set_hit(r_plans[1], 137, 200);
      set_hit(r_plans[2], 174, 202);
      set_hit(p_plans[2], 382, 302);
      set_hit(r_plans[3], 211, 203);
      set_hit(p_plans[3], 423, 303);
      load_angle_geometry(p_plans);
      set_ctrl(32'hF);
      poll_events = model.events;
      queue_slot(r_plans[0], p_plans[0], 0, 0);
      queue_slot(r_plans[1], p_plans[1], 0, 2000);
      queue_slot(r_plans[2], p_plans[2], 0, 2000);
      queue_slot(r_plans[3], p_plans[3], 0, 0);
      while (stream_left(SENSOR_R) != 0)
        poll_last();
      wait_cycles(300);
      poll_last();
      read_reg(ADDR_STATUS, value);
      if (value[2] !== 1'b0)
        fail($sformatf("PAIR_BUSY is still high 300 cycles after the last word of event %h", tag + 12'd3));
      wait_quiet();
      check_registers();
      if (model.events != 4 || model.paired[model.paired.size() - 4].tests != 900
          || model.paired[model.paired.size() - 3].tests != 0)
        fail("bench: the untested-event input is not paired as planned");
    endtask

    // a stop by the event two later, CLEAR and saturation
    task automatic test_stop();
      planned_event r_plans[$];
      planned_event p_plans[$];
      stream_word_t word;
      logic [11:0] tag;
      logic [31:0] value;
      start_block(1'b0);
      init_pedestals();
      setup_light();

      // overlapping inner windows, so that a truncated sector counts the clusters of both once
      for (int sector = 0; sector < SECTORS; sector++) begin
        set_window(sector, sector == 3 ? 1 : 0, 16 * sector + 4, 16 * sector + 15, 1'b1);
        set_window(sector, sector == 3 ? 0 : 1, 16 * sector, 16 * sector + 11, 1'b1);
      end
      tag = 12'($urandom);
      for (int index = 0; index < 6; index++) begin
        r_plans.push_back(full_r_event(tag + 12'(index), 8));
        p_plans.push_back(light_p_event(tag + 12'(index)));
      end
      load_open_geometry(p_plans);
      set_ctrl(32'h7);

      // the output stalls through two event starts
      model.truncation_allowed = 1'b1;
      align_streams();
      for (int index = 0; index < 4; index++) begin
        queue_event(r_plans[index]);
        queue_event(p_plans[index]);
      end
      wait_stream_left(SENSOR_R, 3 * WORDS + 50);
      ready_mode = 2;
      wait_stream_left(SENSOR_R, 200);
      model.truncation_allowed = 1'b0;
      while (stream_left(SENSOR_R) != 0)
        poll_last();
      wait_cycles(300);
      poll_last();
      ready_mode = 0;
      while (core_cycle - last_point_cycle < 200)
        poll_last();
      wait_quiet();
      check_registers();
      read_reg(ADDR_TRUNCATED, value);
      if (value == 0)
        fail("a stall across two event starts truncates nothing");
      queue_slot(r_plans[4], p_plans[4], 0, 0);
      queue_slot(r_plans[5], p_plans[5], 0, 0);
      wait_quiet();
      check_registers();

      // CLEAR empties every counter
      set_ctrl(32'hF);
      check_registers();

      // FRAMING of both sensors stops at 0xFFFF
      for (int index = 0; index < 65600; index++)
        for (int sensor = 0; sensor < 2; sensor++) begin
          word = idle_word();
          word.valid = 1'b1;
          push_word(sensor, word);
        end
      wait_quiet();
      check_registers();
      if (model.framing[SENSOR_R] != 16'hFFFF || model.framing[SENSOR_PHI] != 16'hFFFF)
        fail("bench: FRAMING did not reach 0xFFFF");
      set_ctrl(32'hF);
      check_registers();

      check_stop_before_issue();
      check_stops_in_a_row();
    endtask

    // The writer of the stream that runs 300 cycles ahead starts the event two later before the other stream has
    // written the stopped event's clusters, so none of its tests is issued and TRUNCATED must count them all.
    task automatic check_stop_before_issue();
      planned_event r_plans[$];
      planned_event p_plans[$];
      logic [11:0] tag;
      logic [31:0] truncated_read;
      logic [31:0] tests_read;
      logic [31:0] points_read;
      longint start;
      int ahead;
      string writer;
      setup_pairing_case();
      open_sectors();
      whole_windows();
      tag = unused_tags(12'h300, 6);
      for (int index = 0; index < 6; index++) begin
        r_plans.push_back(flat_event(SENSOR_R, tag + 12'(index)));
        p_plans.push_back(flat_event(SENSOR_PHI, tag + 12'(index)));
        for (int cluster = 0; cluster < 3; cluster++)
          set_hit(r_plans[index], 1600 + 100 * cluster, 200 + cluster);
        for (int cluster = 0; cluster < 4; cluster++)
          set_hit(p_plans[index], 1600 + 100 * cluster, 300 + cluster);
      end
      load_angle_geometry(p_plans);

      // phi ahead, then r ahead
      for (int order = 0; order < 2; order++) begin
        ahead = order == 0 ? SENSOR_PHI : SENSOR_R;
        writer = order == 0 ? "phi" : "r";
        set_ctrl(32'hF);
        model.truncation_allowed = 1'b1;
        align_streams();
        start = streams[SENSOR_R].next_cycle;
        queue_idle(ahead == SENSOR_PHI ? SENSOR_R : SENSOR_PHI, 300);
        for (int index = 3 * order; index < 3 * order + 3; index++) begin
          queue_event(r_plans[index]);
          queue_event(p_plans[index]);
        end
        wait_until(start + 300 + WORDS / 2);
        model.truncation_allowed = 1'b0;
        wait_quiet();
        read_reg(ADDR_TRUNCATED, truncated_read);
        read_reg(ADDR_TESTS, tests_read);
        read_reg(ADDR_POINTS, points_read);
        if (truncated_read !== 32'd12)
          fail($sformatf("TRUNCATED reads %0d after the %s writer stopped event %h before its first test, expected 12",
                         truncated_read, writer, tag + 12'(3 * order)));
        if (tests_read !== 32'd24 || points_read !== 32'd24)
          fail($sformatf("TESTS reads %0d and POINTS %0d after events %h to %h, expected 24 and 24", tests_read,
                         points_read, tag + 12'(3 * order), tag + 12'(3 * order + 2)));
        check_registers();
      end
    endtask

    // With the r stream 510 cycles behind, the phi writer stops each of the first three events two cycles after
    // its match, before any test and while its r half is still written. The next stop comes before that half's
    // last sector is counted, so each stopped event must keep its own phi counts for TRUNCATED.
    task automatic check_stops_in_a_row();
      planned_event r_plans[$];
      planned_event p_plans[$];
      logic [11:0] tag;
      logic [31:0] events_read;
      logic [31:0] tests_read;
      logic [31:0] truncated_read;
      longint start;
      setup_pairing_case();
      open_sectors();
      whole_windows();
      tag = unused_tags(12'h700, 5);
      for (int index = 0; index < 5; index++) begin
        r_plans.push_back(flat_event(SENSOR_R, tag + 12'(index)));
        p_plans.push_back(flat_event(SENSOR_PHI, tag + 12'(index)));
        for (int sector = 0; sector < SECTORS; sector++)
          set_hit(r_plans[index], 512 * sector + 101, 200 + sector);
        for (int cluster = 0; cluster < 2 * (index + 1); cluster++)
          set_hit(p_plans[index], 40 * cluster + 2, 300 + cluster);
      end
      load_angle_geometry(p_plans);
      set_ctrl(32'hF);

      // events 0 to 2 are stopped, 3 and 4 are paired whole
      model.truncation_allowed = 1'b1;
      align_streams();
      start = streams[SENSOR_R].next_cycle;
      queue_idle(SENSOR_R, 510);
      foreach (r_plans[index]) begin
        queue_event(r_plans[index]);
        queue_event(p_plans[index]);
      end
      wait_until(start + 510 + 2 * WORDS + WORDS / 2);
      model.truncation_allowed = 1'b0;
      wait_quiet();
      read_reg(ADDR_EVENTS, events_read);
      read_reg(ADDR_TESTS, tests_read);
      read_reg(ADDR_TRUNCATED, truncated_read);
      if (events_read !== 32'd5)
        fail($sformatf("EVENTS reads %0d after events %h to %h, expected 5", events_read, tag, tag + 12'd4));
      if (tests_read !== 32'd72)
        fail($sformatf("TESTS reads %0d after events %h to %h, expected 72 for the two paired whole", tests_read, tag,
                       tag + 12'd4));
      if (truncated_read !== 32'd48)
        fail($sformatf("TRUNCATED reads %0d after events %h to %h were stopped before their first test, expected 48",
                       truncated_read, tag, tag + 12'd2));
      check_registers();
    endtask

  endclass

  // watchdog and the first failure end the run
  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL after %0d failed checks", failures);
    $finish;
  endtask

  initial begin
    forever begin
      #2000.0;
      if (failures != 0) begin
        #2000.0;
        finish_run();
      end
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog at %0.0f ns", $realtime));
        finish_run();
      end
    end
  end

  vendace_bench bench;

  initial begin
    model = new();
    bench = new();
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed_value))
      void'($urandom(seed_value));
    $display("vendace_tb: test %s, core_clk %0.2f ns, hclk %0.1f ns", test_name, core_period, BUS_PERIOD);
    case (test_name)
      "workload": bench.test_workload();
      "bursts": bench.test_bursts();
      "edges": bench.test_edges();
      "tags": bench.test_tags();
      "backpressure": bench.test_backpressure();
      "framing": bench.test_framing();
      "bus": bench.test_bus();
      "resets": bench.test_resets();
      "reset_min": bench.test_reset_min();
      "enable": bench.test_enable();
      "random": bench.test_random();
      "stop": bench.test_stop();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
