module aec_feature #(
  parameter int LANES = 2,
  localparam int PHASES = 4 / LANES,
  localparam int PB = PHASES > 2 ? 2 : 1
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic [104:0]       band_start,
  input  logic [3:0]         log_shift_e,
  input  logic [3:0]         log_shift_x,
  input  logic [15:0]        log_offset_e,
  input  logic [15:0]        log_offset_x,
  input  logic               bin_load,
  input  logic [1:0]         bin_slot,
  input  logic [63:0]        bin_data,
  input  logic               estimate_valid,
  input  logic [PB-1:0]      estimate_phase,
  input  logic [LANES*32-1:0] estimate,
  output logic               residual_valid,
  output logic [6:0]         residual_bin,
  output logic [31:0]        residual,
  output logic               rf_write_en,
  output logic [4:0]         rf_write_addr,
  output logic [63:0]        rf_write_data,
  output logic               done
);

  // mic bins and reference power of the group
  logic [31:0] mic [4];
  logic [31:0] power [4];

  always_ff @(posedge clk) begin
    if (bin_load) begin
      mic[bin_slot] <= bin_data[31:0];
      power[bin_slot] <= bin_data[63:32];
    end
  end

  // residual E = sat16(D - Y)
  function automatic logic [15:0] subtract(input logic [15:0] mic_part, input logic [15:0] estimate_part);
    logic signed [16:0] difference;
    difference = 17'($signed(mic_part)) - 17'($signed(estimate_part));
    if (difference > 17'sd32767) begin
      return 16'h7fff;
    end else if (difference < -17'sd32768) begin
      return 16'h8000;
    end
    return difference[15:0];
  endfunction

  // the residual is formed for every slot that a lane can deliver and picked by the phase afterwards, because the phase arrives late from the lanes
  logic [31:0] residual_slot [4];

  for (genvar slot = 0; slot < 4; slot++) begin : slots
    localparam int LANE = slot / PHASES;

    logic [31:0] difference;

    assign difference = {subtract(mic[slot][31:16], estimate[32*LANE+16 +: 16]), subtract(mic[slot][15:0], estimate[32*LANE +: 16])};

    always_ff @(posedge clk)
      if (estimate_valid && estimate_phase == PB'(slot % PHASES))
        residual_slot[slot] <= difference;
  end

  // walk the group's four bins in order, one every two cycles
  logic       walk_active;
  logic [2:0] walk_count;
  logic [4:0] group;
  logic       walk_take;

  assign walk_take = walk_active && !walk_count[0];

  always_ff @(posedge clk) begin
    if (rst || start) begin
      walk_active <= 1'b0;
      walk_count <= 3'd0;
      group <= 5'd0;
    end else if (estimate_valid && estimate_phase == PB'(PHASES - 1)) begin
      walk_active <= 1'b1;
      walk_count <= 3'd0;
    end else if (walk_active) begin
      walk_count <= walk_count + 3'd1;
      if (walk_count == 3'd7) begin
        walk_active <= 1'b0;
        group <= group + 5'd1;
      end
    end
  end

  logic [31:0] walk_power;

  always_ff @(posedge clk) begin
    if (rst) begin
      residual_valid <= 1'b0;
    end else begin
      residual_valid <= walk_take;
    end
  end

  always_ff @(posedge clk) begin
    residual <= residual_slot[walk_count[2:1]];
    residual_bin <= {group, walk_count[2:1]};
    walk_power <= power[walk_count[2:1]];
  end

  // band of each bin
  logic [3:0] bin_band;

  aec_band u_band (
    .bin        (residual_bin),
    .band_start (band_start),
    .band       (bin_band)
  );

  // |E|^2 on one multiplier, the real part in the cycle after the walk takes a bin and the imaginary part in the next
  logic        square_second;
  logic [31:0] part_sum;
  logic [31:0] part_carry;
  logic [15:0] part;

  always_ff @(posedge clk) begin
    part <= walk_take ? residual_slot[walk_count[2:1]][15:0] : residual[31:16];
  end

  aec_multiply #(
    .A_WIDTH (16),
    .B_WIDTH (16)
  ) u_square (
    .a     (part),
    .b     (part),
    .sum   (part_sum),
    .carry (part_carry)
  );

  logic             square_valid;
  logic             square_last;
  logic [3:0]       square_band;
  logic [31:0]      square_power;
  logic [1:0][31:0] real_vectors;
  logic [1:0][31:0] imag_vectors;

  always_ff @(posedge clk) begin
    if (rst) begin
      square_second <= 1'b0;
      square_valid <= 1'b0;
    end else begin
      square_second <= residual_valid;
      square_valid <= square_second;
    end
  end

  always_ff @(posedge clk) begin
    square_last <= residual_bin == 7'd127;
    square_band <= bin_band;
    square_power <= walk_power;
    if (square_second) begin
      imag_vectors <= {part_carry, part_sum};
    end else begin
      real_vectors <= {part_carry, part_sum};
    end
  end

  logic [31:0] first_sum;
  logic [31:0] first_carry;
  logic [31:0] energy_sum;
  logic [31:0] energy_carry;

  assign first_sum = real_vectors[0] ^ real_vectors[1] ^ imag_vectors[0];
  assign first_carry = {(real_vectors[0][30:0] & real_vectors[1][30:0]) | (real_vectors[0][30:0] & imag_vectors[0][30:0]) | (real_vectors[1][30:0] & imag_vectors[0][30:0]), 1'b0};
  assign energy_sum = first_sum ^ first_carry ^ imag_vectors[1];
  assign energy_carry = {(first_sum[30:0] & first_carry[30:0]) | (first_sum[30:0] & imag_vectors[1][30:0]) | (first_carry[30:0] & imag_vectors[1][30:0]), 1'b0};

  // energy and band sums are added in a lower 20-bit half and, one cycle later, the upper half, which the two-cycle spacing of the bins allows
  logic        have_band;
  logic [3:0]  current_band;
  logic        energy_valid;
  logic        energy_last;
  logic        energy_change;
  logic        energy_restart;
  logic [3:0]  energy_band;
  logic [31:0] energy_power;
  logic [19:0] energy_low;
  logic        energy_low_carry;
  logic [11:0] energy_sum_high;
  logic [11:0] energy_carry_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      energy_valid <= 1'b0;
    end else begin
      energy_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    energy_last <= square_valid && square_last;
    energy_change <= have_band && square_band != current_band;
    energy_restart <= !have_band || square_band != current_band;
    energy_band <= square_band;
    energy_power <= square_power;
    {energy_low_carry, energy_low} <= 21'(energy_sum[19:0]) + 21'(energy_carry[19:0]);
    energy_sum_high <= energy_sum[31:20];
    energy_carry_high <= energy_carry[31:20];
  end

  // band sums, handed to the logarithm when the band changes and after bin 127
  logic        band_change;
  logic        restart;
  logic [1:0]  flush;
  logic [19:0] low_e;
  logic [19:0] low_x;
  logic        carry_e;
  logic        carry_x;
  logic        upper_valid;
  logic        upper_restart;
  logic [11:0] energy_high;
  logic [11:0] power_high;
  logic [19:0] high_e;
  logic [19:0] high_x;
  logic [39:0] sum_e;
  logic [39:0] sum_x;

  // the previous bin has updated current_band by the time the next one is squared, so the band compare is registered ahead
  assign band_change = energy_valid && energy_change;
  assign restart = energy_restart;
  assign sum_e = {high_e, low_e};
  assign sum_x = {high_x, low_x};

  always_ff @(posedge clk) begin
    if (rst || start) begin
      have_band <= 1'b0;
      flush <= 2'd0;
    end else begin
      have_band <= have_band || energy_valid;
      flush <= {flush[0], energy_last};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      upper_valid <= 1'b0;
    end else begin
      upper_valid <= energy_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (energy_valid) begin
      current_band <= energy_band;
      upper_restart <= restart;
      {carry_e, low_e} <= (restart ? 21'd0 : 21'(low_e)) + 21'(energy_low);
      {carry_x, low_x} <= (restart ? 21'd0 : 21'(low_x)) + 21'(energy_power[19:0]);
      energy_high <= 12'({energy_sum_high, 1'b1} + {energy_carry_high, energy_low_carry} >> 1);
      power_high <= energy_power[31:20];
    end
  end

  // the carry of the lower half enters as the carry into a constant one below the upper half
  always_ff @(posedge clk) begin
    if (upper_valid) begin
      high_e <= 20'({upper_restart ? 20'd0 : high_e, 1'b1} + {8'd0, energy_high, carry_e} >> 1);
      high_x <= 20'({upper_restart ? 20'd0 : high_x, 1'b1} + {8'd0, power_high, carry_x} >> 1);
    end
  end

  // logarithm requests: residual first, reference in the next cycle
  logic        emit;
  logic        pending;
  logic        pending_last;
  logic [3:0]  pending_band;
  logic [39:0] pending_value;
  logic [1:0]  fill;

  assign emit = band_change || flush[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      fill <= 2'd0;
    end else begin
      pending <= emit;
      fill <= {fill[0], start};
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      pending_last <= flush[1];
      pending_band <= current_band;
      pending_value <= sum_x;
    end
  end

  logic        log_valid;
  logic        log_kind;
  logic        log_fill;
  logic        log_last;
  logic [3:0]  log_band;
  logic [39:0] log_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      log_valid <= 1'b0;
    end else begin
      log_valid <= emit || pending || fill != 2'd0;
    end
  end

  // empty bands keep the value of a zero sum, written to all sixteen bands at the start
  always_ff @(posedge clk) begin
    log_fill <= !emit && !pending;
    log_last <= pending && pending_last;
    log_band <= emit ? current_band : pending_band;
    if (emit) begin
      log_kind <= 1'b0;
      log_value <= sum_e;
    end else if (pending) begin
      log_kind <= 1'b1;
      log_value <= pending_value;
    end else begin
      log_kind <= fill[1];
      log_value <= 40'd0;
    end
  end

  // normalize, upper half
  logic [39:0] coarse_value [4];
  logic [2:0]  coarse_zeros;

  always_comb begin
    coarse_value[0] = log_value;
    coarse_zeros[2] = coarse_value[0][39:8] == 32'd0;
    coarse_value[1] = coarse_zeros[2] ? coarse_value[0] << 32 : coarse_value[0];
    coarse_zeros[1] = coarse_value[1][39:24] == 16'd0;
    coarse_value[2] = coarse_zeros[1] ? coarse_value[1] << 16 : coarse_value[1];
    coarse_zeros[0] = coarse_value[2][39:32] == 8'd0;
    coarse_value[3] = coarse_zeros[0] ? coarse_value[2] << 8 : coarse_value[2];
  end

  logic        coarse_valid;
  logic        coarse_kind;
  logic        coarse_fill;
  logic        coarse_last;
  logic [3:0]  coarse_band;
  logic [39:0] coarse;
  logic [5:0]  coarse_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      coarse_valid <= 1'b0;
    end else begin
      coarse_valid <= log_valid;
    end
  end

  always_ff @(posedge clk) begin
    coarse_kind <= log_kind;
    coarse_fill <= log_fill;
    coarse_last <= log_last;
    coarse_band <= log_band;
    coarse <= coarse_value[3];
    coarse_count <= {coarse_zeros[2], coarse_zeros[1], coarse_zeros[0], 3'b000};
  end

  // normalize, lower half
  logic [39:0] fine_value [4];
  logic [2:0]  fine_zeros;

  always_comb begin
    fine_value[0] = coarse;
    fine_zeros[2] = fine_value[0][39:36] == 4'd0;
    fine_value[1] = fine_zeros[2] ? fine_value[0] << 4 : fine_value[0];
    fine_zeros[1] = fine_value[1][39:38] == 2'd0;
    fine_value[2] = fine_zeros[1] ? fine_value[1] << 2 : fine_value[1];
    fine_zeros[0] = !fine_value[2][39];
    fine_value[3] = fine_zeros[0] ? fine_value[2] << 1 : fine_value[2];
  end

  logic       normal_valid;
  logic       normal_kind;
  logic       normal_fill;
  logic       normal_last;
  logic [3:0] normal_band;
  logic       normal_zero;
  logic [5:0] normal_exponent;
  logic [3:0] normal_segment;
  logic [7:0] normal_fraction;

  always_ff @(posedge clk) begin
    if (rst) begin
      normal_valid <= 1'b0;
    end else begin
      normal_valid <= coarse_valid;
    end
  end

  always_ff @(posedge clk) begin
    normal_kind <= coarse_kind;
    normal_fill <= coarse_fill;
    normal_last <= coarse_last;
    normal_band <= coarse_band;
    normal_zero <= !fine_value[3][39];
    normal_exponent <= 6'd39 - (coarse_count | {3'b000, fine_zeros});
    normal_segment <= fine_value[3][38:35];
    normal_fraction <= fine_value[3][34:27];
  end

  // L = 256 e + LB[i] + rne(LS[i] x f, 8)
  localparam logic [127:0] LOG_BASE = {
    8'd244, 8'd232, 8'd220, 8'd207, 8'd193, 8'd179, 8'd165, 8'd150,
    8'd134, 8'd118, 8'd100, 8'd82, 8'd63, 8'd44, 8'd22, 8'd0
  };

  localparam logic [79:0] LOG_SLOPE = {
    5'd12, 5'd12, 5'd12, 5'd13, 5'd14, 5'd14, 5'd14, 5'd15,
    5'd16, 5'd16, 5'd18, 5'd18, 5'd19, 5'd19, 5'd22, 5'd22
  };

  logic [12:0] slope_product;
  logic [13:0] log_base;

  assign slope_product = LOG_SLOPE[5*normal_segment +: 5] * normal_fraction;
  assign log_base = {normal_exponent, 8'd0} + 14'(LOG_BASE[8*normal_segment +: 8]);

  logic        level_valid;
  logic        level_kind;
  logic        level_fill;
  logic        level_last;
  logic [3:0]  level_band;
  logic [13:0] level_base;
  logic [12:0] level_slope;

  always_ff @(posedge clk) begin
    if (rst) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= normal_valid;
    end
  end

  always_ff @(posedge clk) begin
    level_kind <= normal_kind;
    level_fill <= normal_fill;
    level_last <= normal_last;
    level_band <= normal_band;
    level_base <= normal_zero ? 14'd0 : log_base;
    level_slope <= normal_zero ? 13'd0 : slope_product;
  end

  // add the rounded slope term and the negated offset, which is registered ahead since the offsets hold during a frame
  logic               slope_round_up;
  logic signed [16:0] minus_offset_e;
  logic signed [16:0] minus_offset_x;
  logic [16:0]        level_term;
  logic [16:0]        slope_term;
  logic [16:0]        base_term;
  logic [15:0]        majority;
  logic [16:0]        offset_sum;
  logic [16:0]        offset_carry;

  always_ff @(posedge clk) begin
    minus_offset_e <= -17'(log_offset_e);
    minus_offset_x <= -17'(log_offset_x);
  end

  assign slope_round_up = level_slope[7:0] > 8'h80 || (level_slope[7:0] == 8'h80 && level_slope[8]);
  assign level_term = level_kind ? minus_offset_x : minus_offset_e;
  assign base_term = 17'(level_base);
  assign slope_term = 17'(level_slope[12:8]);
  assign offset_sum = base_term ^ slope_term ^ level_term;
  assign majority = (base_term[15:0] & slope_term[15:0]) | (base_term[15:0] & level_term[15:0]) | (slope_term[15:0] & level_term[15:0]);
  assign offset_carry = {majority, slope_round_up};

  logic               offset_valid;
  logic               offset_kind;
  logic               offset_fill;
  logic               offset_last;
  logic [3:0]         offset_band;
  logic signed [16:0] offset_level;

  always_ff @(posedge clk) begin
    if (rst) begin
      offset_valid <= 1'b0;
    end else begin
      offset_valid <= level_valid;
    end
  end

  always_ff @(posedge clk) begin
    offset_kind <= level_kind;
    offset_fill <= level_fill;
    offset_last <= level_last;
    offset_band <= level_band;
    offset_level <= offset_sum + offset_carry;
  end

  // rne(L - o, s), the shift chosen a stage ahead
  logic [3:0]         shift;
  logic signed [16:0] quotient;
  logic [16:0]        remainder;
  logic [16:0]        half;

  always_ff @(posedge clk) begin
    shift <= level_kind ? log_shift_x : log_shift_e;
  end

  assign quotient = offset_level >>> shift;
  assign remainder = 17'(offset_level) & ((17'd1 << shift) - 17'd1);
  assign half = (17'd1 << shift) >> 1;

  logic               round_valid;
  logic               round_kind;
  logic               round_fill;
  logic               round_last;
  logic [3:0]         round_band;
  logic signed [16:0] round_quotient;
  logic               round_up;

  always_ff @(posedge clk) begin
    if (rst) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= offset_valid;
    end
  end

  always_ff @(posedge clk) begin
    round_kind <= offset_kind;
    round_fill <= offset_fill;
    round_last <= offset_last;
    round_band <= offset_band;
    round_quotient <= quotient;
    round_up <= shift != 4'd0 && (remainder > half || (remainder == half && quotient[0]));
  end

  // x = sat8 of the rounded value
  logic signed [17:0] rounded;
  logic [7:0]         feature;

  assign rounded = 18'(round_quotient) + 18'(round_up);

  always_comb begin
    if (rounded > 18'sd127) begin
      feature = 8'h7f;
    end else if (rounded < -18'sd128) begin
      feature = 8'h80;
    end else begin
      feature = rounded[7:0];
    end
  end

  logic [255:0] features;

  for (genvar index = 0; index < 32; index++) begin : feature_bytes
    logic selected;

    assign selected = round_kind == 1'(index / 16) && (round_fill || round_band == 4'(index % 16));

    always_ff @(posedge clk) begin
      if (round_valid && selected) begin
        features[8*index +: 8] <= feature;
      end
    end
  end

  // x to register-file entries 0 to 3
  logic       writing;
  logic [1:0] write_entry;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      writing <= 1'b0;
      write_entry <= 2'd0;
      done <= 1'b0;
    end else begin
      done <= writing && write_entry == 2'd3;
      if (round_valid && round_last) begin
        writing <= 1'b1;
      end else if (writing) begin
        write_entry <= write_entry + 2'd1;
        writing <= write_entry != 2'd3;
      end
    end
  end

  assign rf_write_en = writing;
  assign rf_write_addr = {3'b000, write_entry};
  assign rf_write_data = features[64 * write_entry +: 64];

endmodule
