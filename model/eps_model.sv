// Riomar-EPS sample model

package eps_model;

  import eps_pkg::*;

  localparam longint ONE = 64'd1 << FRACTION_BITS;
  localparam int WORDS = 256;

  typedef struct packed {
    logic [TIME_BITS-1:0] period;
    logic [TIME_BITS-1:0] delay;
    logic [TIME_BITS-1:0] width;
    logic [LEVEL_BITS-1:0] level;
    logic [AMPLITUDE_BITS-1:0] amplitude;
    logic [1:0] rise_shape;
    logic [1:0] fall_shape;
  } setting_t;

  typedef struct packed {
    logic naive;
    logic rising;
    logic falling;
    logic [PHASE_BITS-1:0] phase;
  } sample_state_t;

  localparam setting_t RESET_SETTING = '{
    period: RESET_PERIOD,
    delay: RESET_DELAY,
    width: RESET_WIDTH,
    level: RESET_LEVEL,
    amplitude: RESET_AMPLITUDE,
    rise_shape: 2'd0,
    fall_shape: 2'd0
  };

  logic [63:0] kernel [WORDS];

  // legality of a setting
  function automatic bit legal(setting_t setting);
    longint period = longint'(setting.period);
    longint delay = longint'(setting.delay);
    longint width = longint'(setting.width);
    return period >= 2 * ONE && width >= ONE && period - width >= ONE && delay < period;
  endfunction

  function automatic longint fall_time(setting_t setting);
    return (longint'(setting.delay) + longint'(setting.width)) % longint'(setting.period);
  endfunction

  // pulse state and owned edge of sample n, with stop_sample -1 while no stop is pending
  function automatic sample_state_t sample_state(setting_t setting, longint n, longint stop_sample);
    sample_state_t state;
    longint period = longint'(setting.period);
    longint delay = longint'(setting.delay);
    longint width = longint'(setting.width);
    longint instant;
    longint folded;
    longint since_rise;
    longint since_fall;

    state = '0;
    if (n < 0) return state;

    // hold unarmed samples low
    instant = n * ONE;
    if (instant < delay) return state;

    folded = instant % period;
    since_rise = folded - delay;
    if (since_rise < 0) since_rise += period;
    since_fall = folded - fall_time(setting);
    if (since_fall < 0) since_fall += period;

    // keep only pulses that rose on a sample before the stop
    if (stop_sample >= 0 && n >= stop_sample && since_rise < (n - stop_sample + 1) * ONE) return state;

    state.naive = since_rise < width;
    state.rising = since_rise < ONE;
    state.falling = since_fall < ONE;
    state.phase = state.rising ? since_rise[FRACTION_BITS-1 -: PHASE_BITS] : since_fall[FRACTION_BITS-1 -: PHASE_BITS];
    return state;
  endfunction

  function automatic longint tap(logic [63:0] word, int index);
    logic [63:0] field;
    field = word >> (RESIDUAL_BITS * index);
    field = field & ((64'd1 << RESIDUAL_BITS) - 1);
    if (field[RESIDUAL_BITS-1]) return longint'(field) - (longint'(1) << RESIDUAL_BITS);
    return longint'(field);
  endfunction

  function automatic logic [LEVEL_BITS-1:0] saturate(longint value);
    if (value < 0) return '0;
    if (value > (1 << LEVEL_BITS) - 1) return '1;
    return value[LEVEL_BITS-1:0];
  endfunction

  // sample n of a run
  function automatic logic [LEVEL_BITS-1:0] sample_value(setting_t setting, longint n, longint stop_sample);
    sample_state_t state;
    longint total;
    longint amplitude;
    longint scaled;

    state = sample_state(setting, n, stop_sample);
    total = state.naive ? longint'(STEP_UNIT) : 0;

    // add the taps of this and earlier edges
    for (int index = 0; index < KERNEL_TAPS; index++) begin
      sample_state_t source;
      source = sample_state(setting, n - index, stop_sample);
      if (source.rising) total += tap(kernel[{setting.rise_shape, source.phase}], index);
      if (source.falling) total -= tap(kernel[{setting.fall_shape, source.phase}], index);
    end

    amplitude = longint'($signed(setting.amplitude));
    scaled = (total * amplitude) >>> (RESIDUAL_BITS - 1);
    return saturate(longint'(setting.level) + scaled);
  endfunction

  // sixteen samples of cycle c, lane 0 lowest
  function automatic logic [LANES*SAMPLE_BITS-1:0] cycle_samples(setting_t setting, longint cycle, longint stop_cycle);
    logic [LANES*SAMPLE_BITS-1:0] word;
    longint stop_sample;
    stop_sample = stop_cycle < 0 ? -1 : stop_cycle * LANES;
    for (int lane = 0; lane < LANES; lane++) begin
      word[lane*SAMPLE_BITS +: SAMPLE_BITS] = sample_value(setting, cycle * LANES + lane, stop_sample);
    end
    return word;
  endfunction

  function automatic logic [LANES*SAMPLE_BITS-1:0] level_samples(logic [LEVEL_BITS-1:0] level);
    return {LANES{level}};
  endfunction

  function automatic int cycle_edges(setting_t setting, longint cycle, longint stop_cycle);
    sample_state_t state;
    longint stop_sample;
    int count;
    stop_sample = stop_cycle < 0 ? -1 : stop_cycle * LANES;
    count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      state = sample_state(setting, cycle * LANES + lane, stop_sample);
      count += int'(state.rising) + int'(state.falling);
    end
    return count;
  endfunction

  function automatic string describe(setting_t setting);
    return $sformatf("P %0.6f D %0.6f W %0.6f level %0d amplitude %0d shapes %0d/%0d",
                     real'(setting.period) / 4096.0, real'(setting.delay) / 4096.0,
                     real'(setting.width) / 4096.0, setting.level, $signed(setting.amplitude),
                     setting.rise_shape, setting.fall_shape);
  endfunction

endpackage
