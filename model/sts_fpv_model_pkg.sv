// First-path reference model

package sts_fpv_model_pkg;

  import sts_fpv_pkg::TAPS;

  // sizes the interface fixes
  localparam int BEAT_CHIPS = 6;
  localparam int SUBSETS = 8;
  localparam int CANDIDATES = 8;
  localparam int GROUP_PULSES = 32;
  localparam int ENVELOPE_ENTRIES = TAPS / 4;
  localparam int ENV_REGS = (TAPS + 15) / 16;

  // window length in beats
  localparam int WINDOW_BEATS = (TAPS + 4 + BEAT_CHIPS - 1) / BEAT_CHIPS - 1;

  // result status codes
  localparam logic [1:0] STATUS_FIRST_PATH = 2'd0;
  localparam logic [1:0] STATUS_PEAK_ONLY = 2'd1;
  localparam logic [1:0] STATUS_FRAMING = 2'd2;
  localparam logic [1:0] STATUS_UNDERRUN = 2'd3;

  // result word fields
  localparam int FIELD_STATUS = 50;
  localparam int FIELD_DROPPED = 52;
  localparam int FIELD_RESYNC = 53;
  localparam int FIELD_RESET = 54;
  localparam int FIELD_SATURATED = 55;

  function automatic int magnitude(int i, int q);
    int a;
    int b;
    a = (i < 0) ? -i : i;
    b = (q < 0) ? -q : q;
    if (a >= b)
      return a + b / 2;
    return b + a / 2;
  endfunction

  function automatic int saturate_cir(int value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  // Split lanes into I and Q
  function automatic int lane_i(logic [11:0] lane);
    return int'($signed(lane[11:6]));
  endfunction

  function automatic int lane_q(logic [11:0] lane);
    return int'($signed(lane[5:0]));
  endfunction

  // Find a pulse's beat
  function automatic longint pulse_beat(longint pulse);
    return (8 * pulse) / BEAT_CHIPS;
  endfunction

  class fpv_config;
    int comb_thr;
    int sub_thr;
    int env[ENVELOPE_ENTRIES];

    function new();
      restore();
    endfunction

    function void restore();
      comb_thr = 'h30;
      sub_thr = 'h18;
      foreach (env[n])
        env[n] = 'h40;
    endfunction

    function fpv_config copy();
      fpv_config other;
      other = new();
      other.comb_thr = comb_thr;
      other.sub_thr = sub_thr;
      other.env = env;
      return other;
    endfunction

    function logic [31:0] thresh_word();
      return {16'h0, 8'(sub_thr), 8'(comb_thr)};
    endfunction

    function logic [31:0] env_word(int n);
      logic [31:0] word;
      word = '0;
      for (int j = 0; j < 4; j++)
        if (4 * n + j < ENVELOPE_ENTRIES)
          word[8 * j +: 8] = 8'(env[4 * n + j]);
      return word;
    endfunction

    // Apply strobed register writes
    function void write_thresh(logic [31:0] data, logic [3:0] strobe);
      if (strobe[0])
        comb_thr = int'(data[7:0]);
      if (strobe[1])
        sub_thr = int'(data[15:8]);
    endfunction

    function void write_env(int n, logic [31:0] data, logic [3:0] strobe);
      for (int j = 0; j < 4; j++)
        if (strobe[j] && 4 * n + j < ENVELOPE_ENTRIES)
          env[4 * n + j] = int'(data[8 * j +: 8]);
    endfunction
  endclass

  // Sample port beats
  class fpv_beat_log;
    logic [71:0] beats[$];

    function void add(logic valid, logic [71:0] data);
      beats.push_back(valid ? data : 72'h0);
    endfunction

    function logic [11:0] chip(longint start, longint index);
      longint beat;
      int lane;
      beat = start + index / BEAT_CHIPS;
      lane = int'(index % BEAT_CHIPS);
      if (beat >= beats.size())
        return 12'h0;
      return beats[beat][12 * lane +: 12];
    endfunction
  endclass

  class fpv_group;
    int subset;
    logic [31:0] polarity;
  endclass

  class fpv_cir;
    int cir_i[SUBSETS][TAPS];
    int cir_q[SUBSETS][TAPS];
    logic [7:0] received;

    // A later group's add clipped an I or Q total (release 1.1): the count of clipped totals
    // and the first group that clipped one.
    bit saturated;
    int clips;
    int first_clip;

    function new();
      received = '0;
      saturated = 1'b0;
      clips = 0;
      first_clip = -1;
    endfunction

    // Copy received subsets
    function void merge(fpv_cir other);
      for (int s = 0; s < SUBSETS; s++) begin
        if (!other.received[s])
          continue;
        cir_i[s] = other.cir_i[s];
        cir_q[s] = other.cir_q[s];
        received[s] = 1'b1;
      end
    endfunction

    function logic [31:0] word(int subset, int tap);
      return {16'(cir_i[subset][tap]), 16'(cir_q[subset][tap])};
    endfunction
  endclass

  class fpv_outcome;
    int status;
    bit saturated;
    int peak_tap;
    int peak_mag;
    int fp_tap;
    int fp_mag;
    int rejected;
    int qualifying;
    int candidates[$];
    longint floor_comb;
    longint floor_sub[SUBSETS];
    int comb[TAPS];
    int sub_mag[SUBSETS][TAPS];

    // Build the measured fields
    function logic [63:0] word();
      logic [63:0] value;
      value = '0;
      value[15:0] = 16'(fp_mag);
      value[31:16] = 16'(peak_mag);
      value[38:32] = 7'(fp_tap);
      value[45:39] = 7'(peak_tap);
      value[49:46] = 4'(rejected);
      value[51:50] = 2'(status);
      value[FIELD_SATURATED] = saturated;
      return value;
    endfunction
  endclass

  // Correlate a packet
  function automatic fpv_cir correlate(fpv_beat_log log, longint start, fpv_group groups[$]);
    fpv_cir cir;
    int sum_i[TAPS];
    int sum_q[TAPS];
    cir = new();
    foreach (groups[g]) begin
      int subset;
      subset = groups[g].subset;

      // accumulate the group's 32 pulses
      foreach (sum_i[k]) begin
        sum_i[k] = 0;
        sum_q[k] = 0;
      end
      for (int p = 0; p < GROUP_PULSES; p++) begin
        longint pulse;
        bit add;
        pulse = longint'(g) * GROUP_PULSES + p;
        add = groups[g].polarity[p];
        for (int k = 0; k < TAPS; k++) begin
          logic [11:0] lane;
          lane = log.chip(start, 8 * pulse + k);
          if (add) begin
            sum_i[k] += lane_i(lane);
            sum_q[k] += lane_q(lane);
          end else begin
            sum_i[k] -= lane_i(lane);
            sum_q[k] -= lane_q(lane);
          end
        end
      end

      // load first, then add saturated; a clipped add sets the packet's flag
      for (int k = 0; k < TAPS; k++) begin
        if (!cir.received[subset]) begin
          cir.cir_i[subset][k] = sum_i[k];
          cir.cir_q[subset][k] = sum_q[k];
        end else begin
          int total_i;
          int total_q;
          total_i = cir.cir_i[subset][k] + sum_i[k];
          total_q = cir.cir_q[subset][k] + sum_q[k];
          if (saturate_cir(total_i) != total_i)
            cir.clips++;
          if (saturate_cir(total_q) != total_q)
            cir.clips++;
          if (cir.clips > 0 && cir.first_clip < 0)
            cir.first_clip = g;
          cir.cir_i[subset][k] = saturate_cir(total_i);
          cir.cir_q[subset][k] = saturate_cir(total_q);
        end
      end
      cir.received[subset] = 1'b1;
    end
    cir.saturated = cir.clips > 0;
    return cir;
  endfunction

  // Search a CIR set
  function automatic fpv_outcome search(fpv_cir cir, fpv_config settings);
    fpv_outcome result;
    result = new();
    result.saturated = cir.saturated;
    result.floor_comb = 0;
    foreach (result.floor_sub[s])
      result.floor_sub[s] = 0;

    // magnitudes and floors
    for (int t = 0; t < TAPS; t++) begin
      int coherent_i;
      int coherent_q;
      coherent_i = 0;
      coherent_q = 0;
      for (int s = 0; s < SUBSETS; s++) begin
        if (!cir.received[s]) begin
          result.sub_mag[s][t] = 0;
          continue;
        end
        result.sub_mag[s][t] = magnitude(cir.cir_i[s][t], cir.cir_q[s][t]);
        result.floor_sub[s] += result.sub_mag[s][t];
        coherent_i += cir.cir_i[s][t];
        coherent_q += cir.cir_q[s][t];
      end
      result.comb[t] = magnitude(coherent_i >>> 3, coherent_q >>> 3);
      result.floor_comb += result.comb[t];
    end

    // find the peak
    result.peak_tap = 0;
    for (int t = 1; t < TAPS; t++)
      if (result.comb[t] > result.comb[result.peak_tap])
        result.peak_tap = t;
    result.peak_mag = result.comb[result.peak_tap];

    // keep eight earliest candidates
    result.qualifying = 0;
    for (int t = 0; t <= result.peak_tap; t++) begin
      bit above;
      bit rising;
      bit falling;
      above = longint'(16 * TAPS) * result.comb[t] > result.floor_comb * settings.comb_thr;
      rising = (t == 0) || (result.comb[t] > result.comb[t - 1]);
      falling = (t == TAPS - 1) || (result.comb[t] >= result.comb[t + 1]);
      if (above && rising && falling) begin
        result.qualifying++;
        if (result.candidates.size() < CANDIDATES)
          result.candidates.push_back(t);
      end
    end

    // verify earliest first
    result.status = STATUS_PEAK_ONLY;
    result.fp_tap = result.peak_tap;
    result.fp_mag = result.peak_mag;
    result.rejected = result.candidates.size();
    foreach (result.candidates[n]) begin
      int t;
      bit pass;
      t = result.candidates[n];
      pass = 1'b1;
      for (int s = 0; s < SUBSETS; s++)
        if (cir.received[s] &&
            !(longint'(16 * TAPS) * result.sub_mag[s][t] > result.floor_sub[s] * settings.sub_thr))
          pass = 1'b0;
      if (!(longint'(256) * result.comb[t] >
            longint'(result.peak_mag) * settings.env[(result.peak_tap - t) / 4]))
        pass = 1'b0;
      if (pass) begin
        result.status = STATUS_FIRST_PATH;
        result.fp_tap = t;
        result.fp_mag = result.comb[t];
        result.rejected = n;
        break;
      end
    end
    return result;
  endfunction

  // Build an error result: every measured field, SATURATED included, is zero
  function automatic logic [63:0] error_word(int status);
    logic [63:0] value;
    value = '0;
    value[51:50] = 2'(status);
    return value;
  endfunction

endpackage
