package vendace_model_pkg;

  import vendace_pkg::*;

  localparam int SENSOR_R = 0;
  localparam int SENSOR_PHI = 1;
  localparam int QUEUE_DEPTH = 4;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_R_XTALK = 16'h0010;
  localparam logic [15:0] ADDR_R_THR = 16'h0014;
  localparam logic [15:0] ADDR_P_XTALK = 16'h0018;
  localparam logic [15:0] ADDR_P_THR = 16'h001C;
  localparam logic [15:0] ADDR_P_BOUNDARY = 16'h0020;
  localparam logic [15:0] ADDR_R_GEOM = 16'h0024;
  localparam logic [15:0] ADDR_SECTOR = 16'h0030;
  localparam logic [15:0] ADDR_PHI_WIN = 16'h0040;
  localparam logic [15:0] ADDR_CYCLE = 16'h0080;
  localparam logic [15:0] ADDR_EVENTS = 16'h0084;
  localparam logic [15:0] ADDR_LAST_TAG = 16'h0088;
  localparam logic [15:0] ADDR_LAST_TESTS = 16'h008C;
  localparam logic [15:0] ADDR_LAST_POINTS = 16'h0090;
  localparam logic [15:0] ADDR_LAST_END = 16'h0094;
  localparam logic [15:0] ADDR_TESTS = 16'h0098;
  localparam logic [15:0] ADDR_POINTS = 16'h009C;
  localparam logic [15:0] ADDR_DROP_QUEUE = 16'h00A0;
  localparam logic [15:0] ADDR_DROP_CAP = 16'h00A4;
  localparam logic [15:0] ADDR_UNPAIRED = 16'h00A8;
  localparam logic [15:0] ADDR_TRUNCATED = 16'h00AC;
  localparam logic [15:0] ADDR_FRAMING = 16'h00B0;
  localparam logic [15:0] ADDR_GAPS = 16'h00B4;
  localparam logic [15:0] ADDR_CLUSTERS = 16'h00B8;
  localparam logic [15:0] ADDR_R_TABLE0 = 16'h2000;
  localparam logic [15:0] ADDR_R_TABLE1 = 16'h2800;
  localparam logic [15:0] ADDR_P_TABLE0 = 16'h3000;
  localparam logic [15:0] ADDR_P_TABLE1 = 16'h3800;
  localparam logic [15:0] ADDR_GEOMETRY = 16'h4000;

  localparam logic [31:0] ID_VALUE = {16'h5653, 8'(LANES), 8'h01};

  // how a register read is judged
  localparam int JUDGE_EXACT = 0;
  localparam int JUDGE_CYCLE = 1;
  localparam int JUDGE_LAST_END = 2;
  localparam int JUDGE_CONSERVED = 3;
  localparam int JUDGE_TABLE = 4;

  // who may access a register or table
  localparam int OWNER_NONE = 0;
  localparam int OWNER_R = 1;
  localparam int OWNER_PHI = 2;
  localparam int OWNER_PAIR = 3;

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s", message);
  endfunction

  typedef struct {
    int position;
    int charge;
    int first;
    int size;
    int close_word;
  } cluster_t;

  function automatic int sat16(int value);
    return value > 16'hFFFF ? 16'hFFFF : value;
  endfunction

  function automatic longint reciprocal(int count);
    return (131072 + count) / (2 * count);
  endfunction

  function automatic bit segment_end(int sensor, int boundary, int strip);
    if (strip == STRIPS - 1)
      return 1'b1;
    if (sensor == SENSOR_R)
      return (strip % 512) == 511;
    return boundary != 0 && strip == 8 * boundary - 1;
  endfunction

  function automatic bit is_member(int value, int seed, int neigh);
    return value > neigh || value > seed;
  endfunction

  // tag a is older than tag b
  function automatic int tag_order(logic [11:0] a, logic [11:0] b);
    logic [11:0] difference;
    difference = b - a;
    if (difference == 0)
      return 0;
    if (difference <= 12'd2047)
      return -1;
    if (difference == 12'd2048)
      return 2;
    return 1;
  endfunction

  function automatic string hex64(logic [63:0] value);
    return $sformatf("%016h", value);
  endfunction

  class sensor_event;
    int sensor;
    int index;
    logic [11:0] tag;
    longint start_cycle;
    longint last_cycle;
    int words;
    int gaps;
    int raw[STRIPS];
    bit complete;
    bit lost;
    cluster_t clusters[$];
    int drop_queue;
    int drop_cap;
  endclass

  class paired_event;
    logic [11:0] tag;
    sensor_event r_event;
    sensor_event p_event;
    bit computed;
    bit may_truncate;
    bit lost;
    int tests;
    int kept;
    int received;
    int observed_tests;
    int observed_points;
    bit observed;
    longint ready_cycle;
    longint first_point_cycle;
    longint last_point_cycle;
    int expected[logic [63:0]];
    logic [63:0] early[$];
    bit held_reads;
    logic [63:0] held_points[$];
  endclass

  class vendace_model;

    // configuration, as written over the bus
    bit r_en;
    bit p_en;
    bit pair_en;
    int xtalk[2];
    int seed[2];
    int neigh[2];
    int boundary;
    int r_base;
    int r_pitch;
    int sector_lo[SECTORS];
    int sector_hi[SECTORS];
    int window_lo[SECTORS][WINDOWS];
    int window_hi[SECTORS][WINDOWS];
    bit window_en[SECTORS][WINDOWS];

    // tables
    logic [63:0] ped_table[2][2][WORDS];
    bit [1:0] ped_loaded[2][2][WORDS];
    logic [63:0] geom_table[512];
    bit [1:0] geom_loaded[512];

    // counters
    int framing[2];
    int gaps[2];
    int drop_queue[2];
    int drop_cap[2];
    int unpaired[2];
    int clusters[2];
    longint truncated;
    longint events;
    longint tests;
    longint points;
    longint received_points;
    bit truncation_allowed = 0;

    // events paired while scan_mode holds the macros' reads: their points are counted and kept for the bench
    bit held_read_tags[int];

    // front end framing
    bit in_event[2];
    bit fresh_enable[2];
    sensor_event current[2];
    int writer_count[2];
    int queue_fill[2][2];
    longint queue_cycle[2];
    bit queue_valid[2];

    // pairing
    sensor_event held[2][$];
    paired_event paired[$];
    int events_base;
    paired_event by_tag[int];
    longint last_start_cycle;
    longint reset_cycle;

    // a CTRL write in flight
    bit ctrl_pending;
    logic [31:0] ctrl_old;
    logic [31:0] ctrl_new;

    function new();
      paired.delete();
      for (int sensor = 0; sensor < 2; sensor++)
        for (int table_index = 0; table_index < 2; table_index++)
          for (int word = 0; word < WORDS; word++) begin
            ped_table[sensor][table_index][word] = '0;
            ped_loaded[sensor][table_index][word] = '0;
          end
      for (int group = 0; group < 512; group++) begin
        geom_table[group] = '0;
        geom_loaded[group] = '0;
      end
      core_reset(0);
    endfunction

    // core reset: configuration, counters and every pipeline
    function void core_reset(longint cycle);
      r_en = 0;
      p_en = 0;
      pair_en = 0;
      for (int sensor = 0; sensor < 2; sensor++) begin
        xtalk[sensor] = 0;
        seed[sensor] = 11'h7FF;
        neigh[sensor] = 11'h7FF;
        framing[sensor] = 0;
        gaps[sensor] = 0;
        drop_queue[sensor] = 0;
        drop_cap[sensor] = 0;
        unpaired[sensor] = 0;
        clusters[sensor] = 0;
        in_event[sensor] = 0;
        fresh_enable[sensor] = 0;
        current[sensor] = null;
        writer_count[sensor] = 0;
        queue_fill[sensor][0] = 0;
        queue_fill[sensor][1] = 0;
        queue_cycle[sensor] = 0;
        queue_valid[sensor] = 0;
        held[sensor].delete();
      end
      boundary = 0;
      r_base = 0;
      r_pitch = 0;
      for (int sector = 0; sector < SECTORS; sector++) begin
        sector_lo[sector] = 0;
        sector_hi[sector] = 0;
        for (int window = 0; window < WINDOWS; window++) begin
          window_lo[sector][window] = 0;
          window_hi[sector][window] = 0;
          window_en[sector][window] = 0;
        end
      end
      truncated = 0;
      events = 0;
      tests = 0;
      points = 0;
      received_points = 0;
      ctrl_pending = 0;
      last_start_cycle = -1000;
      reset_cycle = cycle;

      // points in flight are lost with the reset, so only a subset is owed
      foreach (paired[index])
        if (!paired[index].lost) begin
          paired[index].lost = 1;
          paired[index].may_truncate = 1;
        end
      events_base = paired.size();

      // the tables are undefined after a core reset
      for (int sensor = 0; sensor < 2; sensor++)
        for (int table_index = 0; table_index < 2; table_index++)
          for (int word = 0; word < WORDS; word++)
            ped_loaded[sensor][table_index][word] = '0;
      for (int group = 0; group < 512; group++)
        geom_loaded[group] = '0;
    endfunction

    function void clear_counters();
      for (int sensor = 0; sensor < 2; sensor++) begin
        framing[sensor] = 0;
        gaps[sensor] = 0;
        drop_queue[sensor] = 0;
        drop_cap[sensor] = 0;
        unpaired[sensor] = 0;
        clusters[sensor] = 0;
      end
      truncated = 0;
      events = 0;
      tests = 0;
      points = 0;
      received_points = 0;
      events_base = paired.size();
    endfunction

    // register access rules
    function int owner(logic [15:0] address);
      case (address)
        ADDR_R_XTALK, ADDR_R_THR: return OWNER_R;
        ADDR_P_XTALK, ADDR_P_THR, ADDR_P_BOUNDARY: return OWNER_PHI;
        default: ;
      endcase
      if (address == ADDR_R_GEOM || (address >= ADDR_SECTOR && address < ADDR_SECTOR + 16)
          || (address >= ADDR_PHI_WIN && address < ADDR_PHI_WIN + 32))
        return OWNER_PAIR;
      if (address >= ADDR_R_TABLE0 && address < ADDR_P_TABLE0)
        return OWNER_R;
      if (address >= ADDR_P_TABLE0 && address < ADDR_GEOMETRY)
        return OWNER_PHI;
      if (address >= ADDR_GEOMETRY && address < ADDR_GEOMETRY + 16'h1000)
        return OWNER_PAIR;
      return OWNER_NONE;
    endfunction

    function bit is_table(logic [15:0] address);
      return address >= ADDR_R_TABLE0 && address < ADDR_GEOMETRY + 16'h1000;
    endfunction

    function bit is_listed(logic [15:0] address);
      if (address[1:0] != 2'b00)
        return 0;
      if (is_table(address))
        return 1;
      case (address)
        ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_R_XTALK, ADDR_R_THR, ADDR_P_XTALK, ADDR_P_THR,
        ADDR_P_BOUNDARY, ADDR_R_GEOM, ADDR_CYCLE, ADDR_EVENTS, ADDR_LAST_TAG, ADDR_LAST_TESTS,
        ADDR_LAST_POINTS, ADDR_LAST_END, ADDR_TESTS, ADDR_POINTS, ADDR_DROP_QUEUE, ADDR_DROP_CAP,
        ADDR_UNPAIRED, ADDR_TRUNCATED, ADDR_FRAMING, ADDR_GAPS, ADDR_CLUSTERS: return 1;
        default: ;
      endcase
      if (address >= ADDR_SECTOR && address < ADDR_SECTOR + 16)
        return 1;
      if (address >= ADDR_PHI_WIN && address < ADDR_PHI_WIN + 32)
        return 1;
      return 0;
    endfunction

    function bit is_writable(logic [15:0] address);
      return is_listed(address) && (address == ADDR_CTRL || owner(address) != OWNER_NONE);
    endfunction

    function bit owner_enabled(int unit);
      case (unit)
        OWNER_R: return r_en;
        OWNER_PHI: return p_en;
        OWNER_PAIR: return pair_en;
        default: return 0;
      endcase
    endfunction

    // the answer that the specification gives from enables alone; busy units are judged by the bench
    function bit static_error(logic [15:0] address, bit write, logic [2:0] size);
      if (size != 3'd2 || !is_listed(address))
        return 1;
      if (write && !is_writable(address))
        return 1;
      if ((write || is_table(address)) && owner_enabled(owner(address)))
        return 1;
      return 0;
    endfunction

    function void begin_write(logic [15:0] address, logic [31:0] data, longint cycle);
      if (address == ADDR_CTRL) begin
        ctrl_pending = 1;
        ctrl_old = {29'd0, pair_en, p_en, r_en};
        ctrl_new = data;
        if (data[2] != pair_en && cycle - last_start_cycle < 48)
          fail($sformatf("bench: PAIR_EN changes %0d cycles after an event start", cycle - last_start_cycle));
        if (data[3] && busy_anything())
          fail("bench: CLEAR while the block is not quiet");
      end
    endfunction

    function void end_write(logic [15:0] address);
      if (address == ADDR_CTRL)
        ctrl_pending = 0;
    endfunction

    function void commit_write(logic [15:0] address, logic [31:0] data);
      int sector;
      int window;
      int word;
      int half;
      case (address)
        ADDR_CTRL: begin
          if (data[0] && !r_en)
            fresh_enable[SENSOR_R] = 1;
          if (data[1] && !p_en)
            fresh_enable[SENSOR_PHI] = 1;
          r_en = data[0];
          p_en = data[1];
          if (pair_en && !data[2]) begin
            for (int sensor = 0; sensor < 2; sensor++) begin
              foreach (held[sensor][index])
                add_unpaired(sensor);
              held[sensor].delete();
            end
          end
          pair_en = data[2];
          if (data[3])
            clear_counters();
          ctrl_pending = 0;
          return;
        end
        ADDR_R_XTALK: begin
          xtalk[SENSOR_R] = data[5:0];
          return;
        end
        ADDR_R_THR: begin
          seed[SENSOR_R] = data[10:0];
          neigh[SENSOR_R] = data[26:16];
          return;
        end
        ADDR_P_XTALK: begin
          xtalk[SENSOR_PHI] = data[5:0];
          return;
        end
        ADDR_P_THR: begin
          seed[SENSOR_PHI] = data[10:0];
          neigh[SENSOR_PHI] = data[26:16];
          return;
        end
        ADDR_P_BOUNDARY: begin
          boundary = data[7:0];
          return;
        end
        ADDR_R_GEOM: begin
          r_base = data[15:0];
          r_pitch = data[31:16];
          return;
        end
        default: ;
      endcase
      if (address >= ADDR_SECTOR && address < ADDR_SECTOR + 16) begin
        sector = (address - ADDR_SECTOR) / 4;
        sector_lo[sector] = data[15:0];
        sector_hi[sector] = data[31:16];
      end else if (address >= ADDR_PHI_WIN && address < ADDR_PHI_WIN + 32) begin
        sector = (address - ADDR_PHI_WIN) / 8;
        window = ((address - ADDR_PHI_WIN) / 4) % 2;
        window_lo[sector][window] = data[7:0];
        window_hi[sector][window] = data[15:8];
        window_en[sector][window] = data[16];
      end else if (address >= ADDR_R_TABLE0 && address < ADDR_GEOMETRY) begin
        int sensor;
        int table_index;
        sensor = address >= ADDR_P_TABLE0;
        table_index = address[11];
        word = address[10:3];
        half = address[2];
        if (half)
          ped_table[sensor][table_index][word][63:32] = data;
        else
          ped_table[sensor][table_index][word][31:0] = data;
        ped_loaded[sensor][table_index][word][half] = 1;
      end else if (address >= ADDR_GEOMETRY && address < ADDR_GEOMETRY + 16'h1000) begin
        word = address[11:3];
        half = address[2];
        if (half)
          geom_table[word][63:32] = data;
        else
          geom_table[word][31:0] = data;
        geom_loaded[word][half] = 1;
      end
    endfunction

    function bit pair_holds_half();
      return held[SENSOR_R].size() != 0 || held[SENSOR_PHI].size() != 0;
    endfunction

    function bit busy_anything();
      return in_event[SENSOR_R] || in_event[SENSOR_PHI];
    endfunction

    // expected value of a register when the block is quiet
    function void expected_register(logic [15:0] address, output logic [31:0] value, output int judge);
      int sector;
      int window;
      judge = JUDGE_EXACT;
      value = '0;
      if (is_table(address)) begin
        judge = JUDGE_TABLE;
        if (address < ADDR_GEOMETRY) begin
          int sensor;
          sensor = address >= ADDR_P_TABLE0;
          value = address[2] ? ped_table[sensor][address[11]][address[10:3]][63:32]
                             : ped_table[sensor][address[11]][address[10:3]][31:0];
        end else begin
          value = address[2] ? geom_table[address[11:3]][63:32] : geom_table[address[11:3]][31:0];
        end
        return;
      end
      case (address)
        ADDR_ID: value = ID_VALUE;
        ADDR_CTRL: value = {29'd0, pair_en, p_en, r_en};
        ADDR_STATUS: value = {29'd0, pair_holds_half(), 2'b00};
        ADDR_R_XTALK: value = 32'(xtalk[SENSOR_R]);
        ADDR_R_THR: value = {5'd0, 11'(neigh[SENSOR_R]), 5'd0, 11'(seed[SENSOR_R])};
        ADDR_P_XTALK: value = 32'(xtalk[SENSOR_PHI]);
        ADDR_P_THR: value = {5'd0, 11'(neigh[SENSOR_PHI]), 5'd0, 11'(seed[SENSOR_PHI])};
        ADDR_P_BOUNDARY: value = 32'(boundary);
        ADDR_R_GEOM: value = {16'(r_pitch), 16'(r_base)};
        ADDR_CYCLE: judge = JUDGE_CYCLE;
        ADDR_EVENTS: value = 32'(events);
        ADDR_LAST_TAG: value = last_event() == null ? 32'd0 : 32'(last_event().tag);
        ADDR_LAST_TESTS: begin
          value = last_event() == null ? 32'd0 : 32'(last_event().tests);
          if (last_event() != null && last_event().may_truncate)
            judge = JUDGE_CONSERVED;
        end
        ADDR_LAST_POINTS: begin
          value = last_event() == null ? 32'd0 : 32'(last_event().kept);
          if (last_event() != null && last_event().may_truncate)
            judge = JUDGE_CONSERVED;
        end
        ADDR_LAST_END: judge = JUDGE_LAST_END;
        ADDR_TESTS: begin
          value = 32'(tests);
          if (truncation_allowed_since_clear())
            judge = JUDGE_CONSERVED;
        end
        ADDR_POINTS: begin
          value = 32'(points);
          if (truncation_allowed_since_clear())
            judge = JUDGE_CONSERVED;
        end
        ADDR_TRUNCATED: begin
          value = 32'(truncated);
          if (truncation_allowed_since_clear())
            judge = JUDGE_CONSERVED;
        end
        ADDR_DROP_QUEUE: value = {16'(drop_queue[1]), 16'(drop_queue[0])};
        ADDR_DROP_CAP: value = {16'(drop_cap[1]), 16'(drop_cap[0])};
        ADDR_UNPAIRED: value = {16'(unpaired[1]), 16'(unpaired[0])};
        ADDR_FRAMING: value = {16'(framing[1]), 16'(framing[0])};
        ADDR_GAPS: value = {16'(gaps[1]), 16'(gaps[0])};
        ADDR_CLUSTERS: value = {16'(clusters[1]), 16'(clusters[0])};
        default: ;
      endcase
      if (address >= ADDR_SECTOR && address < ADDR_SECTOR + 16) begin
        sector = (address - ADDR_SECTOR) / 4;
        value = {16'(sector_hi[sector]), 16'(sector_lo[sector])};
      end else if (address >= ADDR_PHI_WIN && address < ADDR_PHI_WIN + 32) begin
        sector = (address - ADDR_PHI_WIN) / 8;
        window = ((address - ADDR_PHI_WIN) / 4) % 2;
        value = {15'd0, window_en[sector][window], 8'(window_hi[sector][window]), 8'(window_lo[sector][window])};
      end
    endfunction

    function bit truncation_allowed_since_clear();
      for (int index = events_base; index < paired.size(); index++)
        if (paired[index].may_truncate)
          return 1;
      return 0;
    endfunction

    // the last event whose pairing ended, when the block is quiet
    function paired_event last_event();
      for (int index = paired.size() - 1; index >= 0; index--)
        if (!paired[index].lost)
          return paired[index];
      return null;
    endfunction

    // correction of one event, strip values x
    function void correct_event(int sensor, const ref int raw[STRIPS], ref int value[STRIPS]);
      int sample[STRIPS];
      bit candidate[STRIPS];
      int common[STRIPS];
      int pedestal;
      int threshold;
      logic [63:0] table_word;
      longint sum;
      int count;
      longint mode;
      int left;
      int right;
      longint corrected;

      // pedestal
      for (int strip = 0; strip < STRIPS; strip++) begin
        table_word = ped_table[sensor][(strip % 8) / 4][strip / 8];
        pedestal = table_word[16 * (strip % 4) +: 10];
        threshold = table_word[16 * (strip % 4) + 10 +: 6];
        sample[strip] = raw[strip] - pedestal;
        candidate[strip] = sample[strip] > threshold;
      end

      // common mode over 32 strips
      for (int group = 0; group < STRIPS / 32; group++) begin
        sum = 0;
        count = 0;
        for (int strip = 32 * group; strip < 32 * group + 32; strip++)
          if (!candidate[strip]) begin
            sum += sample[strip];
            count++;
          end
        if (count == 0) begin
          mode = 0;
        end else begin
          mode = (sum * reciprocal(count) + 32768) >>> 16;
          if (mode < -1024)
            mode = -1024;
          if (mode > 1023)
            mode = 1023;
        end
        for (int strip = 32 * group; strip < 32 * group + 32; strip++)
          common[strip] = sample[strip] - int'(mode);
      end

      // crosstalk from both neighbours in the segment
      for (int strip = 0; strip < STRIPS; strip++) begin
        left = (strip > 0 && !segment_end(sensor, boundary, strip - 1)) ? common[strip - 1] : 0;
        right = !segment_end(sensor, boundary, strip) ? common[strip + 1] : 0;
        corrected = longint'(common[strip]) - ((longint'(xtalk[sensor]) * (left + right)) >>> 6);
        if (corrected > 2047)
          corrected = 2047;
        if (corrected < -2048)
          corrected = -2048;
        value[strip] = int'(corrected);
      end
    endfunction

    // clusters in closing order, which is the order of their first strips
    function void find_clusters(int sensor, const ref int value[STRIPS], ref cluster_t found[$]);
      int strip;
      int first;
      int last;
      int piece_last;
      bit has_seed;
      int charge;
      int moment;
      cluster_t cluster;
      found.delete();
      strip = 0;
      while (strip < STRIPS) begin
        if (!is_member(value[strip], seed[sensor], neigh[sensor])) begin
          strip++;
          continue;
        end
        first = strip;
        last = strip;
        while (!segment_end(sensor, boundary, last) && is_member(value[last + 1], seed[sensor], neigh[sensor]))
          last++;
        for (int piece = first; piece <= last; piece += 4) begin
          piece_last = piece + 3 < last ? piece + 3 : last;
          has_seed = 0;
          charge = 0;
          moment = 0;
          for (int member = piece; member <= piece_last; member++) begin
            if (value[member] > seed[sensor])
              has_seed = 1;
            charge += value[member];
            moment += (member - piece) * value[member];
          end
          if (!has_seed)
            continue;
          cluster.first = piece;
          cluster.size = piece_last - piece + 1;
          cluster.charge = charge;
          cluster.position = 8 * piece + (8 * moment) / charge;
          if (cluster.size == 4 || segment_end(sensor, boundary, piece_last))
            cluster.close_word = piece_last / 8;
          else
            cluster.close_word = (piece_last + 1) / 8;
          found.push_back(cluster);
        end
        strip = last + 1;
      end
    endfunction

    function bit tables_loaded(int sensor);
      for (int table_index = 0; table_index < 2; table_index++)
        for (int word = 0; word < WORDS; word++)
          if (ped_loaded[sensor][table_index][word] != 2'b11)
            return 0;
      return 1;
    endfunction

    // clusters of a planned event, for the bench's own planning
    function void plan_clusters(int sensor, const ref int raw[STRIPS], ref cluster_t found[$]);
      int value[STRIPS];
      found.delete();
      if (seed[sensor] >= 2047)
        return;
      correct_event(sensor, raw, value);
      find_clusters(sensor, value, found);
    endfunction

    // raw stream, one call per core cycle and sensor outside reset
    function void raw_word(int sensor, longint cycle, bit valid, bit header, logic [11:0] tag, logic [79:0] data);
      bit enabled;
      bit changing;
      sensor_event event_record;
      enabled = sensor == SENSOR_R ? r_en : p_en;
      changing = ctrl_pending && (ctrl_old[sensor] != ctrl_new[sensor]);
      if (!in_event[sensor]) begin
        if (changing && valid)
          fail($sformatf("bench: sensor %0d word at cycle %0d while its enable changes", sensor, cycle));
        if (!enabled)
          return;
        if (valid && header) begin
          event_record = new();
          event_record.sensor = sensor;
          event_record.index = writer_count[sensor];
          writer_count[sensor]++;
          event_record.tag = tag;
          event_record.start_cycle = cycle;
          event_record.words = 0;
          event_record.gaps = 0;
          event_record.complete = 0;
          event_record.lost = 0;
          current[sensor] = event_record;
          in_event[sensor] = 1;
          fresh_enable[sensor] = 0;
          store_word(event_record, valid, data);
          event_start(event_record, cycle);
          return;
        end
        if (valid) begin
          if (fresh_enable[sensor])
            fail($sformatf("bench: sensor %0d word without header at cycle %0d before the first header after enable",
                           sensor, cycle));
          framing[sensor] = sat16(framing[sensor] + 1);
        end
        return;
      end
      event_record = current[sensor];
      if (header && !valid)
        fail($sformatf("bench: sensor %0d header without valid inside an event at cycle %0d", sensor, cycle));
      if (header && valid)
        framing[sensor] = sat16(framing[sensor] + 1);
      if (!valid) begin
        gaps[sensor] = sat16(gaps[sensor] + 1);
        event_record.gaps++;
      end
      store_word(event_record, valid, data);
      if (event_record.words == WORDS) begin
        event_record.last_cycle = cycle;
        in_event[sensor] = 0;
        current[sensor] = null;
        complete_event(event_record);
      end
    endfunction

    function void store_word(sensor_event event_record, bit valid, logic [79:0] data);
      for (int strip = 0; strip < 8; strip++)
        event_record.raw[8 * event_record.words + strip] = valid ? int'(data[10 * strip +: 10]) : 0;
      event_record.words++;
    endfunction

    // corrected values, clusters, cluster queue, numbering
    function void complete_event(sensor_event event_record);
      int sensor;
      int value[STRIPS];
      cluster_t found[$];
      int index;
      int numbered;
      longint idle_cycles;
      sensor = event_record.sensor;
      event_record.complete = 1;
      found.delete();
      if (seed[sensor] < 2047) begin
        if (!tables_loaded(sensor))
          fail($sformatf("bench: sensor %0d tables not loaded for the event with tag %0d", sensor, event_record.tag));
        correct_event(sensor, event_record.raw, value);
        find_clusters(sensor, value, found);
      end

      // each buffer's queue writes one record a cycle, between events too
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (queue_valid[sensor]) begin
          idle_cycles = event_record.start_cycle - queue_cycle[sensor] - 1;
          if (idle_cycles < 0)
            fail("model: events overlap");
          if (idle_cycles >= queue_fill[sensor][buffer])
            queue_fill[sensor][buffer] = 0;
          else
            queue_fill[sensor][buffer] -= int'(idle_cycles);
        end else begin
          queue_fill[sensor][buffer] = 0;
        end
      end
      index = 0;
      numbered = 0;
      event_record.clusters.delete();
      event_record.drop_queue = 0;
      event_record.drop_cap = 0;
      for (int word = 0; word < WORDS; word++) begin
        for (int buffer = 0; buffer < 2; buffer++)
          if (queue_fill[sensor][buffer] > 0)
            queue_fill[sensor][buffer]--;
        while (index < found.size() && found[index].close_word == word) begin
          if (numbered >= MAX_CLUSTERS) begin
            event_record.drop_cap++;
          end else if (queue_fill[sensor][numbered % 2] >= QUEUE_DEPTH) begin
            event_record.drop_queue++;
          end else begin
            queue_fill[sensor][numbered % 2]++;
            event_record.clusters.push_back(found[index]);
            numbered++;
          end
          index++;
        end
      end
      if (index != found.size())
        fail("model: cluster past the last word");
      queue_cycle[sensor] = event_record.last_cycle;
      queue_valid[sensor] = 1;
      clusters[sensor] = sat16(clusters[sensor] + numbered);
      drop_queue[sensor] = sat16(drop_queue[sensor] + event_record.drop_queue);
      drop_cap[sensor] = sat16(drop_cap[sensor] + event_record.drop_cap);

      foreach (paired[pair_index])
        if ((paired[pair_index].r_event == event_record || paired[pair_index].p_event == event_record)
            && paired[pair_index].r_event.complete && paired[pair_index].p_event.complete
            && !paired[pair_index].computed)
          compute_pairs(paired[pair_index]);
    endfunction

    function void add_unpaired(int sensor);
      unpaired[sensor] = sat16(unpaired[sensor] + 1);
    endfunction

    // an event start at a writer, as pairing sees it
    function void event_start(sensor_event event_record, longint cycle);
      int sensor;
      sensor = event_record.sensor;
      last_start_cycle = cycle;
      if (!pair_en) begin
        add_unpaired(sensor);
        return;
      end
      for (int index = held[sensor].size() - 1; index >= 0; index--)
        if (held[sensor][index].index <= event_record.index - 2) begin
          held[sensor].delete(index);
          add_unpaired(sensor);
        end
      held[sensor].push_back(event_record);
      match_halves();
    endfunction

    function void match_halves();
      sensor_event r_half;
      sensor_event p_half;
      paired_event pair;
      int order;
      while (held[SENSOR_R].size() != 0 && held[SENSOR_PHI].size() != 0) begin
        r_half = held[SENSOR_R][0];
        p_half = held[SENSOR_PHI][0];
        order = tag_order(r_half.tag, p_half.tag);
        if (order == 0) begin
          void'(held[SENSOR_R].pop_front());
          void'(held[SENSOR_PHI].pop_front());
          pair = new();
          pair.tag = r_half.tag;
          pair.r_event = r_half;
          pair.p_event = p_half;
          pair.computed = 0;
          pair.may_truncate = truncation_allowed;
          pair.lost = 0;
          pair.received = 0;
          pair.observed = 0;
          pair.first_point_cycle = -1;
          pair.last_point_cycle = -1;
          pair.held_reads = held_read_tags.exists(int'(pair.tag));
          if (by_tag.exists(int'(pair.tag)) && !by_tag[int'(pair.tag)].lost)
            fail($sformatf("bench: tag %0d paired twice in one run", pair.tag));
          by_tag[int'(pair.tag)] = pair;
          paired.push_back(pair);
          events = sat16(int'(events) + 1);
        end else if (order == 2) begin
          fail($sformatf("bench: tags %0d and %0d are 2048 apart", r_half.tag, p_half.tag));
          return;
        end else if (order < 0) begin
          void'(held[SENSOR_R].pop_front());
          add_unpaired(SENSOR_R);
        end else begin
          void'(held[SENSOR_PHI].pop_front());
          add_unpaired(SENSOR_PHI);
        end
      end
    endfunction

    // one pair test
    function bit pair_test(logic [11:0] tag, int sector, cluster_t r_cluster, cluster_t p_cluster,
                           output logic [63:0] point);
      longint radius;
      longint inverse;
      logic [63:0] geometry;
      longint phi0;
      longint stereo;
      longint pitch;
      longint radial_min;
      longint radial_max;
      longint eighths;
      longint angle;
      logic [15:0] angle_bits;
      logic [15:0] radius_bits;
      logic [15:0] offset;
      logic [15:0] span;
      int group;
      radius = (longint'(r_base) + (((r_cluster.position % 4096) * longint'(r_pitch)) >> 8)) % 65536;
      inverse = radius == 0 ? 65535 : (longint'(1) << 30) / radius;
      if (inverse > 65535)
        inverse = 65535;
      group = p_cluster.position / 32;
      if (geom_loaded[group] != 2'b11)
        fail($sformatf("bench: geometry group %0d not loaded", group));
      geometry = geom_table[group];
      phi0 = geometry[15:0];
      stereo = longint'($signed(geometry[31:16]));
      pitch = geometry[43:32];
      radial_min = geometry[53:44];
      radial_max = geometry[63:54];
      eighths = p_cluster.position % 32;
      angle = phi0 + ((eighths * pitch) >> 3) + ((stereo * inverse) >>> 14);
      angle_bits = angle[15:0];
      radius_bits = radius[15:0];
      point = {tag, angle_bits, radius_bits, 10'(r_cluster.charge >> 3), 10'(p_cluster.charge >> 3)};
      offset = angle_bits - 16'(sector_lo[sector]);
      span = 16'(sector_hi[sector]) - 16'(sector_lo[sector]);
      return offset <= span && radius_bits[15:6] >= radial_min && radius_bits[15:6] <= radial_max;
    endfunction

    // a phi cluster in both windows of a sector is tested once
    function bit in_sector_windows(int sector, int close_word);
      return in_window(sector, 0, close_word) || in_window(sector, 1, close_word);
    endfunction

    function bit in_window(int sector, int window, int close_word);
      return window_en[sector][window] && window_lo[sector][window] <= window_hi[sector][window]
             && close_word >= window_lo[sector][window] && close_word <= window_hi[sector][window];
    endfunction

    function void compute_pairs(paired_event pair);
      logic [63:0] point;
      logic [63:0] early_points[$];
      pair.tests = 0;
      pair.kept = 0;
      pair.expected.delete();
      for (int sector = 0; sector < SECTORS; sector++)
        foreach (pair.r_event.clusters[r_index]) begin
          if (pair.r_event.clusters[r_index].close_word / 64 != sector)
            continue;
          foreach (pair.p_event.clusters[p_index]) begin
            if (!in_sector_windows(sector, pair.p_event.clusters[p_index].close_word))
              continue;
            pair.tests++;
            if (pair_test(pair.tag, sector, pair.r_event.clusters[r_index], pair.p_event.clusters[p_index], point)) begin
              pair.kept++;
              if (pair.expected.exists(point))
                pair.expected[point]++;
              else
                pair.expected[point] = 1;
            end
          end
        end
      pair.computed = 1;
      pair.ready_cycle = pair.r_event.last_cycle > pair.p_event.last_cycle ? pair.r_event.last_cycle
                                                                           : pair.p_event.last_cycle;
      if (!pair.lost) begin
        tests += pair.tests;
        points += pair.kept;
      end
      early_points = pair.early;
      pair.early.delete();
      foreach (early_points[index])
        take_point(pair, early_points[index]);
    endfunction

    function void take_point(paired_event pair, logic [63:0] point);
      if (pair.held_reads) begin
        pair.held_points.push_back(point);
        pair.received++;
        return;
      end
      if (!pair.expected.exists(point) || pair.expected[point] == 0) begin
        fail($sformatf("space point %s with tag %0d is not an expected pair of that event", hex64(point), pair.tag));
        return;
      end
      pair.expected[point]--;
      pair.received++;
    endfunction

    // a space point transferred at the output
    function void space_point(logic [63:0] point, longint cycle);
      paired_event pair;
      int tag;
      tag = int'(point[63:52]);
      if (!by_tag.exists(tag)) begin
        fail($sformatf("space point %s at cycle %0d carries tag %0d, which was never paired", hex64(point), cycle, tag));
        return;
      end
      pair = by_tag[tag];
      if (pair.first_point_cycle < 0)
        pair.first_point_cycle = cycle;
      pair.last_point_cycle = cycle;
      received_points++;
      if (pair.computed)
        take_point(pair, point);
      else
        pair.early.push_back(point);
    endfunction

    // every owed point has arrived
    function bit outputs_done();
      foreach (paired[index])
        if (!paired[index].may_truncate && !paired[index].lost
            && (!paired[index].computed || paired[index].received != paired[index].kept))
          return 0;
      return 1;
    endfunction

    function void check_outputs_done();
      foreach (paired[index]) begin
        if (!paired[index].computed && !paired[index].lost && !paired[index].may_truncate)
          fail($sformatf("bench: event with tag %0d was paired but its data never completed", paired[index].tag));
        else if (!paired[index].may_truncate && !paired[index].lost && paired[index].received != paired[index].kept)
          fail($sformatf("event with tag %0d: %0d of %0d space points received", paired[index].tag,
                         paired[index].received, paired[index].kept));
        else if (paired[index].may_truncate && paired[index].observed && !paired[index].lost
                 && paired[index].received != paired[index].observed_points)
          fail($sformatf("event with tag %0d: LAST_POINTS %0d but %0d space points received", paired[index].tag,
                         paired[index].observed_points, paired[index].received));
        if (paired[index].early.size() != 0 && !paired[index].lost)
          fail($sformatf("event with tag %0d: %0d points arrived for data never completed", paired[index].tag,
                         paired[index].early.size()));
      end
    endfunction

    // LAST_* registers read after an event's pairing ended
    function void check_last(longint events_read, logic [31:0] tag_read, logic [31:0] tests_read,
                             logic [31:0] points_read);
      int index;
      paired_event pair;
      index = events_base + int'(events_read) - 1;
      if (events_read == 0)
        return;
      if (index < 0 || index >= paired.size()) begin
        fail($sformatf("EVENTS reads %0d, but only %0d events were paired", events_read, paired.size() - events_base));
        return;
      end
      pair = paired[index];
      if (tag_read != 32'(pair.tag))
        fail($sformatf("LAST_TAG reads %0h after event %0d, expected %0h", tag_read, events_read, pair.tag));
      if (!pair.computed) begin
        if (!pair.may_truncate)
          fail($sformatf("pairing of the event with tag %0d ended before its data was complete", pair.tag));
        pair.observed = 1;
        pair.observed_tests = int'(tests_read);
        pair.observed_points = int'(points_read);
        return;
      end
      if (pair.may_truncate) begin
        if (tests_read > 32'(pair.tests) || points_read > 32'(pair.kept))
          fail($sformatf("event with tag %0d: LAST_TESTS %0d and LAST_POINTS %0d exceed %0d and %0d", pair.tag,
                         tests_read, points_read, pair.tests, pair.kept));
        pair.observed = 1;
        pair.observed_tests = int'(tests_read);
        pair.observed_points = int'(points_read);
        return;
      end
      if (tests_read != 32'(pair.tests))
        fail($sformatf("event with tag %0d: LAST_TESTS reads %0d, expected %0d", pair.tag, tests_read, pair.tests));
      if (points_read != 32'(pair.kept))
        fail($sformatf("event with tag %0d: LAST_POINTS reads %0d, expected %0d", pair.tag, points_read, pair.kept));
    endfunction

    function paired_event paired_at(longint events_read);
      int index;
      index = events_base + int'(events_read) - 1;
      if (events_read <= 0 || index >= paired.size())
        return null;
      return paired[index];
    endfunction

    // LAST_* in a quiet block; after CLEAR they still show the event before it
    function void check_last_quiet(logic [31:0] events_read, logic [31:0] tag_read, logic [31:0] tests_read,
                                   logic [31:0] points_read);
      paired_event pair;
      if (events_read != 0) begin
        check_last(events_read, tag_read, tests_read, points_read);
        return;
      end
      pair = last_event();
      if (pair == null) begin
        if (tag_read != 0 || tests_read != 0 || points_read != 0)
          fail($sformatf("LAST_TAG %h, LAST_TESTS %0d, LAST_POINTS %0d with no event ended", tag_read, tests_read,
                         points_read));
        return;
      end
      if (tag_read != 32'(pair.tag))
        fail($sformatf("LAST_TAG reads %h, expected %h", tag_read, pair.tag));
      if (!pair.may_truncate) begin
        if (tests_read != 32'(pair.tests) || points_read != 32'(pair.kept))
          fail($sformatf("LAST_TESTS %0d and LAST_POINTS %0d, expected %0d and %0d", tests_read, points_read,
                         pair.tests, pair.kept));
      end else if (pair.observed) begin
        if (tests_read != 32'(pair.observed_tests) || points_read != 32'(pair.observed_points))
          fail($sformatf("LAST_TESTS %0d and LAST_POINTS %0d changed from %0d and %0d", tests_read, points_read,
                         pair.observed_tests, pair.observed_points));
      end else begin
        pair.observed = 1;
        pair.observed_tests = int'(tests_read);
        pair.observed_points = int'(points_read);
      end
    endfunction

    // totals when pairing may have been stopped
    function void check_conserved(logic [31:0] tests_read, logic [31:0] points_read, logic [31:0] truncated_read);
      longint owed;
      owed = 0;
      for (int index = events_base; index < paired.size(); index++)
        owed += paired[index].tests;
      if (32'(owed) != tests_read + truncated_read)
        fail($sformatf("TESTS %0d plus TRUNCATED %0d differ from the %0d tests of the paired events", tests_read,
                       truncated_read, owed));
      if (points_read != 32'(received_points))
        fail($sformatf("POINTS reads %0d, but %0d space points were received", points_read, received_points));
    endfunction

  endclass

endpackage
