// CDEF primary and secondary filter of one sample.
module cdlr_cdef_filter
  import cdlr_pkg::*;
(
  input  logic clk,
  input  logic [24:0][SAMPLE_W-1:0] window,   // 5x5, row-major, centre 12
  input  logic [24:0] avail,
  input  logic apply,
  input  logic luma,
  input  logic bd10,
  input  logic [1:0] damping_m3,
  input  logic [3:0] pri_raw,
  input  logic [1:0] sec_raw,
  input  logic [2:0] dir,
  input  logic var_nonzero,
  input  logic [3:0] var_log,
  output logic [SAMPLE_W-1:0] sample
);

  localparam int TAPS = 12;
  localparam int GROUPS = 3;

  // Cdef_Directions of the AV1 specification, section 7.15.2, as row and
  // column offsets of tap k. They are case tables because Icarus takes no
  // unpacked array parameter.
  function automatic int direction_row(logic [2:0] direction, logic k);
    case (direction)
      3'd0: return k ? -2 : -1;
      3'd1: return k ? -1 : 0;
      3'd2: return 0;
      3'd3: return k ? 1 : 0;
      default: return k ? 2 : 1;
    endcase
  endfunction

  function automatic int direction_col(logic [2:0] direction, logic k);
    case (direction)
      3'd5: return k ? 1 : 0;
      3'd6: return 0;
      3'd7: return k ? -1 : 0;
      default: return k ? 2 : 1;
    endcase
  endfunction

  // Taps 0 to 3 are primary (k = tap / 2), taps 4 to 11 secondary
  // (k = (tap - 4) / 4, direction offset -2 or +2 by the lowest bit).
  function automatic int tap_position(int tap, int direction);
    logic k;
    int sign;
    logic [2:0] used_direction;
    if (tap < 4) begin
      k = (tap >= 2);
      sign = (tap % 2 == 1) ? 1 : -1;
      used_direction = 3'(direction);
    end else begin
      k = (tap >= 8);
      sign = (((tap - 4) / 2) % 2 == 1) ? 1 : -1;
      used_direction = 3'(direction + (((tap - 4) % 2 == 1) ? 2 : 6));
    end
    return (2 + sign * direction_row(used_direction, k)) * 5 + 2 + sign * direction_col(used_direction, k);
  endfunction

  function automatic logic [3:0] floor_log2(logic [5:0] value);
    logic [3:0] result;
    result = 4'd0;
    for (int index = 1; index < 6; index++) begin
      if (value[index]) begin
        result = 4'(index);
      end
    end
    return result;
  endfunction

  // STAGE 1: STRENGTHS
  logic [1:0] coeff_shift;
  logic [5:0] pri_scaled;
  logic [2:0] sec_value;
  logic [4:0] sec_scaled;
  logic [5:0] pri_rounded;
  logic [5:0] pri_adjusted;
  logic [3:0] damping;
  logic [3:0] pri_log;
  logic [3:0] sec_log;
  logic [2:0] dir_used;

  assign coeff_shift = bd10 ? 2'd2 : 2'd0;
  assign pri_scaled = {2'b00, pri_raw} << coeff_shift;
  assign sec_value = (sec_raw == 2'd3) ? 3'd4 : {1'b0, sec_raw};
  assign sec_scaled = {2'b00, sec_value} << coeff_shift;
  assign pri_rounded = 6'((10'(pri_scaled) * (10'd4 + 10'(var_log)) + 10'd8) >> 4);
  assign damping = {2'b00, damping_m3} + 4'd3 + {2'b00, coeff_shift} - {3'b000, ~luma};
  assign dir_used = (pri_raw == 4'd0) ? 3'd0 : dir;

  always_comb begin
    if (!luma) begin
      pri_adjusted = pri_scaled;
    end else if (var_nonzero) begin
      pri_adjusted = pri_rounded;
    end else begin
      pri_adjusted = 6'd0;
    end
  end

  assign pri_log = floor_log2(pri_adjusted);
  assign sec_log = floor_log2({1'b0, sec_scaled});

  logic [5:0] s01_pri_strength;
  logic [4:0] s01_sec_strength;
  logic [3:0] s01_pri_shift;
  logic [3:0] s01_sec_shift;
  logic s01_pri_odd;
  logic [SAMPLE_W-1:0] s01_centre;
  logic s01_apply;

  always_ff @(posedge clk) begin
    s01_pri_strength <= pri_adjusted;
    s01_sec_strength <= sec_scaled;
    s01_pri_shift <= (damping > pri_log) ? damping - pri_log : 4'd0;
    s01_sec_shift <= (damping > sec_log) ? damping - sec_log : 4'd0;
    s01_pri_odd <= bd10 ? pri_adjusted[2] : pri_adjusted[0];
    s01_centre <= window[12];
    s01_apply <= apply;
  end

  // STAGE 1: TAP SELECTION AND DIFFERENCES
  logic [TAPS-1:0][SAMPLE_W-1:0] tap_sample;
  logic [TAPS-1:0] tap_avail;

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      tap_sample[tap] = '0;
      tap_avail[tap] = 1'b0;
      for (int direction = 0; direction < 8; direction++) begin
        if (dir_used == 3'(direction)) begin
          tap_sample[tap] = window[tap_position(tap, direction)];
          tap_avail[tap] = avail[tap_position(tap, direction)];
        end
      end
    end
  end

  logic [TAPS-1:0][SAMPLE_W-1:0] tap_magnitude;
  logic [TAPS-1:0] tap_negative;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_diff
    cdlr_absdiff #(
      .WIDTH(SAMPLE_W)
    ) u_absdiff (
      .a(tap_sample[tap]),
      .b(window[12]),
      .magnitude(tap_magnitude[tap]),
      .sign(tap_negative[tap])
    );
  end

  logic [TAPS-1:0][SAMPLE_W-1:0] s01_magnitude;
  logic [TAPS-1:0] s01_negative;
  logic [TAPS-1:0] s01_avail;

  always_ff @(posedge clk) begin
    s01_magnitude <= tap_magnitude;
    s01_negative <= tap_negative;
    s01_avail <= tap_avail;
  end

  // STAGE 2: CONSTRAIN AND WEIGHT
  logic [TAPS-1:0][SAMPLE_W-1:0] shifted;
  logic [TAPS-1:0][5:0] threshold;
  logic [TAPS-1:0][5:0] room;
  logic [TAPS-1:0][5:0] constrained;
  logic [TAPS-1:0][2:0] weight;
  logic [TAPS-1:0][8:0] weighted;
  logic [TAPS-1:0][9:0] contribution;

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      if (tap < 4) begin
        threshold[tap] = s01_pri_strength;
        shifted[tap] = s01_magnitude[tap] >> s01_pri_shift;
      end else begin
        threshold[tap] = {1'b0, s01_sec_strength};
        shifted[tap] = s01_magnitude[tap] >> s01_sec_shift;
      end

      if (shifted[tap] >= {4'd0, threshold[tap]}) begin
        room[tap] = 6'd0;
      end else begin
        room[tap] = threshold[tap] - 6'(shifted[tap]);
      end

      if (s01_magnitude[tap] < {4'd0, room[tap]}) begin
        constrained[tap] = 6'(s01_magnitude[tap]);
      end else begin
        constrained[tap] = room[tap];
      end

      if (tap < 2) begin
        weight[tap] = s01_pri_odd ? 3'd3 : 3'd4;
      end else if (tap < 4) begin
        weight[tap] = s01_pri_odd ? 3'd3 : 3'd2;
      end else if (tap < 8) begin
        weight[tap] = 3'd2;
      end else begin
        weight[tap] = 3'd1;
      end

      weighted[tap] = constrained[tap] * weight[tap];

      if (!s01_avail[tap]) begin
        contribution[tap] = 10'd0;
      end else if (s01_negative[tap]) begin
        contribution[tap] = -{1'b0, weighted[tap]};
      end else begin
        contribution[tap] = {1'b0, weighted[tap]};
      end
    end
  end

  // Largest tap above and below the centre, as magnitudes of the difference,
  // so the final clip needs no negation. Reduced in groups of four here.
  logic [GROUPS-1:0][SAMPLE_W-1:0] group_above;
  logic [GROUPS-1:0][SAMPLE_W-1:0] group_below;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_above[group] = '0;
      group_below[group] = '0;
      for (int member = 0; member < 4; member++) begin
        if (s01_avail[4*group+member] && !s01_negative[4*group+member]
            && s01_magnitude[4*group+member] > group_above[group]) begin
          group_above[group] = s01_magnitude[4*group+member];
        end
        if (s01_avail[4*group+member] && s01_negative[4*group+member]
            && s01_magnitude[4*group+member] > group_below[group]) begin
          group_below[group] = s01_magnitude[4*group+member];
        end
      end
    end
  end

  logic [TAPS-1:0][9:0] s02_contribution;
  logic [GROUPS-1:0][SAMPLE_W-1:0] s02_group_above;
  logic [GROUPS-1:0][SAMPLE_W-1:0] s02_group_below;
  logic [SAMPLE_W-1:0] s02_centre;
  logic s02_apply;

  always_ff @(posedge clk) begin
    s02_contribution <= contribution;
    s02_group_above <= group_above;
    s02_group_below <= group_below;
    s02_centre <= s01_centre;
    s02_apply <= s01_apply;
  end

  // STAGE 3: TAP SUM AND RANGE
  logic signed [11:0] tap_sum;
  logic [SAMPLE_W-1:0] max_above;
  logic [SAMPLE_W-1:0] max_below;

  always_comb begin
    tap_sum = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      tap_sum = tap_sum + 12'($signed(s02_contribution[tap]));
    end
  end

  always_comb begin
    max_above = s02_group_above[0];
    max_below = s02_group_below[0];
    for (int group = 1; group < GROUPS; group++) begin
      if (s02_group_above[group] > max_above) begin
        max_above = s02_group_above[group];
      end
      if (s02_group_below[group] > max_below) begin
        max_below = s02_group_below[group];
      end
    end
  end

  logic signed [11:0] s03_tap_sum;
  logic [SAMPLE_W-1:0] s03_max_above;
  logic [SAMPLE_W-1:0] s03_max_below;
  logic [SAMPLE_W-1:0] s03_centre;
  logic s03_apply;

  always_ff @(posedge clk) begin
    s03_tap_sum <= tap_sum;
    s03_max_above <= max_above;
    s03_max_below <= max_below;
    s03_centre <= s02_centre;
    s03_apply <= s02_apply;
  end

  // STAGE 4: ROUND, CLIP TO THE TAP RANGE
  logic signed [11:0] rounded_sum;
  logic signed [11:0] delta;
  logic signed [11:0] upper;
  logic signed [11:0] lower;
  logic signed [11:0] delta_clipped;
  logic [SAMPLE_W-1:0] filtered;

  assign rounded_sum = s03_tap_sum + 12'sd8 - {11'd0, s03_tap_sum[11]};
  assign delta = rounded_sum >>> 4;
  assign upper = $signed({2'b00, s03_max_above});
  assign lower = -$signed({2'b00, s03_max_below});

  always_comb begin
    if (delta > upper) begin
      delta_clipped = upper;
    end else if (delta < lower) begin
      delta_clipped = lower;
    end else begin
      delta_clipped = delta;
    end
  end

  assign filtered = SAMPLE_W'({2'b00, s03_centre} + delta_clipped);

  logic [SAMPLE_W-1:0] s04_sample;

  always_ff @(posedge clk) begin
    s04_sample <= s03_apply ? filtered : s03_centre;
  end

  assign sample = s04_sample;

endmodule
