// Tracking loop engine

module loop_engine #(
  parameter int NUM_SUBBANDS = 4,
  parameter int SUM_WIDTH = 38
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      clear,
  input  logic                                      start,
  input  logic [2*NUM_SUBBANDS-1:0][SUM_WIDTH-1:0]  sums,
  input  logic [17:0]                               code_energy,
  output logic                                      finish,
  output logic                                      running,
  output logic [15:0]                               d_hat,
  output logic [15:0]                               a_hat,
  output logic [23:0]                               phi_hat,
  output logic                                      delay_lock,
  output logic                                      level_lock,
  output logic                                      lock_set
);

  localparam int LOG_SUBBANDS = $clog2(NUM_SUBBANDS);
  localparam int COMPONENTS = 2 * NUM_SUBBANDS;
  localparam int ALPHA_SHIFT = 14 - LOG_SUBBANDS;
  localparam int ACCUMULATOR_WIDTH = 36;

  typedef enum logic [5:0] {
    IDLE,
    SUM_SELECT,
    SUM_MASK,
    SUM_SHIFT,
    PRODUCT_SELECT_A,
    PRODUCT_LOAD_A,
    PRODUCT_SELECT_B,
    PRODUCT_LOAD_B,
    PRODUCT_ITERATE,
    TOTAL_SELECT,
    TOTAL_MASK,
    TOTAL_SHIFT,
    VECTOR_SELECT_X,
    VECTOR_LOAD_X,
    VECTOR_SELECT_Y,
    VECTOR_LOAD_Y,
    CORDIC_FOLD,
    CORDIC_ITERATE,
    DELTA,
    DELTA_WAIT,
    ANGLE_START,
    ROTATE_SELECT_X,
    ROTATE_LOAD_X,
    ROTATE_SELECT_Y,
    ROTATE_LOAD_Y,
    ROTATE_ADD_X,
    ROTATE_ADD_Y,
    ANGLE_NEXT,
    GAIN_LOAD,
    GAIN_ITERATE,
    DIVIDE_START,
    DIVIDE_ITERATE,
    DIVIDE_WAIT,
    LEVEL,
    UPDATE_PHASE,
    UPDATE_DIFFERENCE,
    UPDATE_DELAY,
    UPDATE_COMPARE,
    UPDATE_LEVEL,
    UPDATE_STATE,
    UPDATE_COMMIT,
    FINISH
  } state_t;

  state_t state;
  state_t alu_step;

  logic [3:0]  component;
  logic [2:0]  band;
  logic [1:0]  term;
  logic [5:0]  count;
  logic        second_pass;
  logic        vectoring;
  logic        acquire;

  logic [SUM_WIDTH-1:0] source;
  logic [SUM_WIDTH-2:0] mask;
  logic [4:0]  sum_shift;
  logic [4:0]  step_shift;
  logic [4:0]  total_shift;
  logic [4:0]  active_shift;
  logic [15:0] normal_value;
  logic [4:0]  mask_shift;

  logic [ACCUMULATOR_WIDTH-1:0] accumulator [2];
  logic [ACCUMULATOR_WIDTH-1:0] operand;
  logic [15:0] multiplier_bits;
  logic        negate;
  logic        product_target;
  logic        unsigned_mode;

  logic [19:0] x;
  logic [19:0] y;
  logic [23:0] z;
  logic [23:0] alpha;
  logic [15:0] delta;
  logic [23:0] angle;
  logic [17:0] energy;
  logic [15:0] quotient;
  logic        overflow;
  logic [15:0] level;
  logic [23:0] phase_measure;
  logic [17:0] level_difference;
  logic        level_close;

  // Normalisation

  function automatic logic [4:0] shift_of(logic [SUM_WIDTH-2:0] value);
    int length;
    length = 0;
    for (int index = 0; index < SUM_WIDTH - 1; index++) begin
      if (value[index]) begin
        length = index + 1;
      end
    end
    return (length > 15) ? 5'(length - 15) : 5'd0;
  endfunction

  assign mask_shift = shift_of(mask);

  always_comb begin
    case (state)
      PRODUCT_LOAD_A, PRODUCT_LOAD_B, ROTATE_LOAD_X, ROTATE_LOAD_Y: active_shift = sum_shift;
      default: active_shift = second_pass ? total_shift : step_shift;
    endcase
  end

  assign normal_value = 16'($signed(source) >>> active_shift);

  // Pick the sum components of each product
  function automatic logic [3:0] first_factor(logic [2:0] pair, logic [1:0] index);
    case (index)
      2'd0: return {pair + 3'd1, 1'b0};
      2'd1: return {pair + 3'd1, 1'b1};
      2'd2: return {pair + 3'd1, 1'b1};
      default: return {pair + 3'd1, 1'b0};
    endcase
  endfunction

  function automatic logic [3:0] second_factor(logic [2:0] pair, logic [1:0] index);
    case (index)
      2'd0: return {pair, 1'b0};
      2'd1: return {pair, 1'b1};
      2'd2: return {pair, 1'b0};
      default: return {pair, 1'b1};
    endcase
  endfunction

  // Shared adder

  logic [ACCUMULATOR_WIDTH-1:0] alu_a;
  logic [ACCUMULATOR_WIDTH-1:0] alu_b;
  logic                         alu_carry;
  logic [ACCUMULATOR_WIDTH-1:0] alu_a_q;
  logic [ACCUMULATOR_WIDTH-1:0] alu_b_q;
  logic                         alu_carry_q;
  logic                         chain;
  logic [ACCUMULATOR_WIDTH-1:0] remainder;
  logic [ACCUMULATOR_WIDTH-1:0] alu_sum;
  logic                         unused_alu_carry;
  logic                         subtract;
  logic [ACCUMULATOR_WIDTH-1:0] addend;
  logic [18:0]                  trial;
  logic [23:0]                  delay_unit;
  logic [23:0]                  angle_spread;
  logic [23:0]                  angle_step;
  logic [15:0]                  delay_step;
  logic [17:0]                  level_step;
  logic [23:0]                  phase_step;

  assign subtract = negate ^ (count == 6'd15 && !unsigned_mode);
  assign addend = multiplier_bits[0] ? operand : '0;
  assign chain = alu_step == state;
  assign remainder = alu_sum[35] ? alu_a_q : alu_sum;
  assign trial = {chain ? remainder[17:0] : accumulator[1][17:0], accumulator[0][34]};
  assign delay_unit = 24'($signed(delta)) << (13 - LOG_SUBBANDS);
  assign angle_spread = delay_unit << LOG_SUBBANDS;
  assign angle_step = {delay_unit[22:0], 1'b0};
  assign delay_step = acquire ? delta : {delta[15], delta[15:1]};
  assign level_step = acquire ? level_difference : {{2{level_difference[17]}}, level_difference[17:2]};
  assign phase_step = acquire ? phase_measure : {phase_measure[23], phase_measure[23:1]};

  always_comb begin
    alu_a = '0;
    alu_b = '0;
    alu_carry = 1'b0;
    case (state)
      PRODUCT_ITERATE, GAIN_ITERATE: begin
        alu_a = chain ? alu_sum : accumulator[product_target];
        alu_b = (subtract && multiplier_bits[0]) ? ~operand : addend;
        alu_carry = subtract && multiplier_bits[0];
      end
      DELTA: begin
        alu_a = ~ACCUMULATOR_WIDTH'($signed(z) >>> ALPHA_SHIFT);
        alu_carry = ~z[ALPHA_SHIFT-1];
      end
      ANGLE_START: begin
        alu_a = ACCUMULATOR_WIDTH'(delay_unit);
        alu_b = ACCUMULATOR_WIDTH'(~angle_spread);
        alu_carry = 1'b1;
      end
      ROTATE_ADD_X: begin
        alu_a = accumulator[0];
        alu_b = ACCUMULATOR_WIDTH'($signed(x));
      end
      ROTATE_ADD_Y: begin
        alu_a = accumulator[1];
        alu_b = ACCUMULATOR_WIDTH'($signed(y));
      end
      ANGLE_NEXT: begin
        alu_a = ACCUMULATOR_WIDTH'(angle);
        alu_b = ACCUMULATOR_WIDTH'(angle_step);
      end
      DIVIDE_ITERATE: begin
        alu_a = ACCUMULATOR_WIDTH'(trial);
        alu_b = ~ACCUMULATOR_WIDTH'(energy);
        alu_carry = 1'b1;
      end
      UPDATE_PHASE: begin
        alu_a = ACCUMULATOR_WIDTH'(z);
        alu_b = ACCUMULATOR_WIDTH'({delta[10:0], 13'd0});
      end
      UPDATE_DIFFERENCE: begin
        alu_a = ACCUMULATOR_WIDTH'(level);
        alu_b = ~ACCUMULATOR_WIDTH'(a_hat);
        alu_carry = 1'b1;
      end
      UPDATE_COMPARE: begin
        alu_a = ACCUMULATOR_WIDTH'(a_hat[15:1]);
        alu_b = level_difference[17] ? ACCUMULATOR_WIDTH'($signed(level_difference))
                                     : ~ACCUMULATOR_WIDTH'(level_difference);
      end
      UPDATE_DELAY: begin
        alu_a = ACCUMULATOR_WIDTH'($signed(d_hat));
        alu_b = ACCUMULATOR_WIDTH'($signed(delay_step));
      end
      UPDATE_LEVEL: begin
        alu_a = ACCUMULATOR_WIDTH'(a_hat);
        alu_b = ACCUMULATOR_WIDTH'($signed(level_step));
      end
      UPDATE_STATE: begin
        alu_a = ACCUMULATOR_WIDTH'(phi_hat);
        alu_b = ACCUMULATOR_WIDTH'(phase_step);
      end
      default: begin
        alu_a = '0;
      end
    endcase
  end

  // Register the operands so that the step decode and operand select end a cycle
  // ahead of the sum. A step's result is written in the following cycle, and an
  // iterating step takes its running value straight from the sum.
  always_ff @(posedge clk) begin
    alu_a_q <= alu_a;
    alu_b_q <= alu_b;
    alu_carry_q <= alu_carry;
  end

  prefix_adder #(.WIDTH(ACCUMULATOR_WIDTH)) u_alu (
    .a(alu_a_q),
    .b(alu_b_q),
    .carry_in(alu_carry_q),
    .sum(alu_sum),
    .carry_out(unused_alu_carry)
  );

  // CORDIC

  function automatic logic [21:0] arctangent(logic [3:0] rotation);
    case (rotation)
      4'd0: return 22'd2097152;
      4'd1: return 22'd1238021;
      4'd2: return 22'd654136;
      4'd3: return 22'd332050;
      4'd4: return 22'd166669;
      4'd5: return 22'd83416;
      4'd6: return 22'd41718;
      4'd7: return 22'd20860;
      4'd8: return 22'd10430;
      4'd9: return 22'd5215;
      4'd10: return 22'd2608;
      4'd11: return 22'd1304;
      4'd12: return 22'd652;
      4'd13: return 22'd326;
      4'd14: return 22'd163;
      default: return 22'd81;
    endcase
  endfunction

  logic        counterclockwise;
  logic        fold;
  logic [19:0] x_shift;
  logic [19:0] y_shift;
  logic [23:0] step_angle;
  logic [19:0] x_a;
  logic [19:0] x_b;
  logic        x_carry;
  logic [19:0] y_a;
  logic [19:0] y_b;
  logic        y_carry;
  logic [19:0] x_next;
  logic [19:0] y_next;
  logic [23:0] z_next;
  logic        unused_x_carry;
  logic        unused_y_carry;
  logic        unused_z_carry;

  assign counterclockwise = vectoring ? y[19] : ~z[23];
  assign fold = vectoring ? x[19] : (z[23] ^ z[22]);
  assign x_shift = 20'($signed(x) >>> count[3:0]);
  assign y_shift = 20'($signed(y) >>> count[3:0]);
  assign step_angle = {2'b00, arctangent(count[3:0])};

  always_comb begin
    if (state == CORDIC_FOLD) begin
      x_a = ~x;
      x_b = '0;
      x_carry = 1'b1;
      y_a = ~y;
      y_b = '0;
      y_carry = 1'b1;
    end else begin
      x_a = x;
      x_b = counterclockwise ? ~y_shift : y_shift;
      x_carry = counterclockwise;
      y_a = y;
      y_b = counterclockwise ? x_shift : ~x_shift;
      y_carry = ~counterclockwise;
    end
  end

  prefix_adder #(.WIDTH(20)) u_x_adder (
    .a(x_a),
    .b(x_b),
    .carry_in(x_carry),
    .sum(x_next),
    .carry_out(unused_x_carry)
  );

  prefix_adder #(.WIDTH(20)) u_y_adder (
    .a(y_a),
    .b(y_b),
    .carry_in(y_carry),
    .sum(y_next),
    .carry_out(unused_y_carry)
  );

  prefix_adder #(.WIDTH(24)) u_z_adder (
    .a(z),
    .b(counterclockwise ? ~step_angle : step_angle),
    .carry_in(counterclockwise),
    .sum(z_next),
    .carry_out(unused_z_carry)
  );

  // Level gain

  logic [23:0] alpha_magnitude;
  logic        alpha_round;
  logic [6:0]  gain_index;
  logic [15:0] gain;

  assign alpha_magnitude = alpha[23] ? ~alpha : alpha;
  assign alpha_round = alpha[23] ? (alpha_magnitude[16] || alpha_magnitude[15:0] == 16'hFFFF)
                                 : alpha_magnitude[16];
  assign gain_index = alpha_magnitude[23:17] + 7'(alpha_round);

  always_comb begin
    case (gain_index)
      7'd0: gain = 16'd24167;
      7'd1: gain = 16'd24169;
      7'd2: gain = 16'd24177;
      7'd3: gain = 16'd24189;
      7'd4: gain = 16'd24206;
      7'd5: gain = 16'd24228;
      7'd6: gain = 16'd24254;
      7'd7: gain = 16'd24286;
      7'd8: gain = 16'd24323;
      7'd9: gain = 16'd24364;
      7'd10: gain = 16'd24411;
      7'd11: gain = 16'd24463;
      7'd12: gain = 16'd24520;
      7'd13: gain = 16'd24582;
      7'd14: gain = 16'd24649;
      7'd15: gain = 16'd24721;
      7'd16: gain = 16'd24799;
      7'd17: gain = 16'd24883;
      7'd18: gain = 16'd24971;
      7'd19: gain = 16'd25065;
      7'd20: gain = 16'd25165;
      7'd21: gain = 16'd25271;
      7'd22: gain = 16'd25382;
      7'd23: gain = 16'd25500;
      7'd24: gain = 16'd25623;
      7'd25: gain = 16'd25753;
      7'd26: gain = 16'd25888;
      7'd27: gain = 16'd26031;
      7'd28: gain = 16'd26179;
      7'd29: gain = 16'd26335;
      7'd30: gain = 16'd26497;
      7'd31: gain = 16'd26666;
      7'd32: gain = 16'd26843;
      7'd33: gain = 16'd27026;
      7'd34: gain = 16'd27218;
      7'd35: gain = 16'd27416;
      7'd36: gain = 16'd27623;
      7'd37: gain = 16'd27838;
      7'd38: gain = 16'd28062;
      7'd39: gain = 16'd28294;
      7'd40: gain = 16'd28535;
      7'd41: gain = 16'd28785;
      7'd42: gain = 16'd29044;
      7'd43: gain = 16'd29313;
      7'd44: gain = 16'd29593;
      7'd45: gain = 16'd29882;
      7'd46: gain = 16'd30182;
      7'd47: gain = 16'd30494;
      7'd48: gain = 16'd30817;
      7'd49: gain = 16'd31151;
      7'd50: gain = 16'd31498;
      7'd51: gain = 16'd31858;
      7'd52: gain = 16'd32231;
      7'd53: gain = 16'd32618;
      7'd54: gain = 16'd33019;
      7'd55: gain = 16'd33435;
      7'd56: gain = 16'd33867;
      7'd57: gain = 16'd34314;
      7'd58: gain = 16'd34779;
      7'd59: gain = 16'd35261;
      7'd60: gain = 16'd35761;
      7'd61: gain = 16'd36280;
      7'd62: gain = 16'd36819;
      7'd63: gain = 16'd37379;
      default: gain = 16'd37961;
    endcase
  end

  // Lock tests

  logic delay_close;
  logic phase_close;
  logic level_value_weak;
  logic [15:0] level_value;
  logic [5:0]  divide_count;
  logic [15:0] new_delay;

  assign delay_close = (delta[15:8] == 8'h00) || (delta[15:8] == 8'hFF && delta[7:0] != 8'h00);
  assign phase_close = (z[23:20] == 4'h0) || (z[23:20] == 4'hF && z[19:0] != 20'h0);
  assign level_value = (energy == '0) ? 16'd0 : (overflow ? 16'hFFFF : quotient);
  assign level_value_weak = level_value[15:7] == '0;
  assign divide_count = 6'd15 + 6'(sum_shift) + 6'(total_shift);

  // Flag the update that completes the lock pair, so that IRQ_STATUS[2] rises with the flags
  assign lock_set = state == UPDATE_STATE
      && !clear
      && !acquire
      && !(delay_lock && level_lock)
      && delay_close
      && level_close
      && phase_close;

  // Saturate the delay to 16 bits
  always_comb begin
    if (alu_sum[35:15] == '0 || alu_sum[35:15] == '1) begin
      new_delay = alu_sum[15:0];
    end else begin
      new_delay = alu_sum[35] ? 16'h8000 : 16'h7FFF;
    end
  end

  // Sequence

  assign running = state != IDLE;
  assign finish = state == FINISH;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      alu_step <= IDLE;
      component <= '0;
      band <= '0;
      term <= '0;
      count <= '0;
      second_pass <= 1'b0;
      vectoring <= 1'b0;
      d_hat <= '0;
      a_hat <= '0;
      phi_hat <= '0;
      delay_lock <= 1'b0;
      level_lock <= 1'b0;
      acquire <= 1'b1;
    end else if (clear) begin
      state <= IDLE;
      alu_step <= IDLE;
      d_hat <= '0;
      a_hat <= '0;
      phi_hat <= '0;
      delay_lock <= 1'b0;
      level_lock <= 1'b0;
      acquire <= 1'b1;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SUM_SELECT;
            component <= '0;
          end
        end

        // Find the common shift of the sub-band sums
        SUM_SELECT: state <= SUM_MASK;
        SUM_MASK: begin
          if (component == 4'(COMPONENTS - 1)) begin
            state <= SUM_SHIFT;
          end else begin
            component <= component + 4'd1;
            state <= SUM_SELECT;
          end
        end
        SUM_SHIFT: begin
          band <= '0;
          term <= '0;
          state <= PRODUCT_SELECT_A;
        end

        // Sum the products of neighbouring sub-bands
        PRODUCT_SELECT_A: state <= PRODUCT_LOAD_A;
        PRODUCT_LOAD_A: state <= PRODUCT_SELECT_B;
        PRODUCT_SELECT_B: state <= PRODUCT_LOAD_B;
        PRODUCT_LOAD_B: begin
          count <= '0;
          state <= PRODUCT_ITERATE;
        end
        PRODUCT_ITERATE: begin
          count <= count + 6'd1;
          if (count == 6'd15) begin
            term <= term + 2'd1;
            if (term == 2'd3) begin
              band <= band + 3'd1;
            end
            if (term == 2'd3 && band == 3'(NUM_SUBBANDS - 2)) begin
              second_pass <= 1'b0;
              component <= '0;
              state <= TOTAL_SELECT;
            end else begin
              state <= PRODUCT_SELECT_A;
            end
          end
        end

        // Find the shift of a two-component accumulator pair
        TOTAL_SELECT: state <= TOTAL_MASK;
        TOTAL_MASK: begin
          if (component == 4'd1) begin
            state <= TOTAL_SHIFT;
          end else begin
            component <= 4'd1;
            state <= TOTAL_SELECT;
          end
        end
        TOTAL_SHIFT: state <= VECTOR_SELECT_X;

        // Vector the pair
        VECTOR_SELECT_X: state <= VECTOR_LOAD_X;
        VECTOR_LOAD_X: state <= VECTOR_SELECT_Y;
        VECTOR_SELECT_Y: state <= VECTOR_LOAD_Y;
        VECTOR_LOAD_Y: begin
          vectoring <= 1'b1;
          state <= CORDIC_FOLD;
        end

        CORDIC_FOLD: begin
          count <= '0;
          state <= CORDIC_ITERATE;
        end
        CORDIC_ITERATE: begin
          count <= count + 6'd1;
          if (count == 6'd15) begin
            if (!vectoring) begin
              state <= ROTATE_ADD_X;
            end else if (!second_pass) begin
              state <= DELTA;
            end else begin
              state <= GAIN_LOAD;
            end
          end
        end

        // Turn the phase step into the residual delay
        DELTA: state <= DELTA_WAIT;
        DELTA_WAIT: state <= ANGLE_START;
        ANGLE_START: begin
          band <= '0;
          state <= ROTATE_SELECT_X;
        end

        // Derotate each sub-band to the block centre and sum
        ROTATE_SELECT_X: state <= ROTATE_LOAD_X;
        ROTATE_LOAD_X: state <= ROTATE_SELECT_Y;
        ROTATE_SELECT_Y: state <= ROTATE_LOAD_Y;
        ROTATE_LOAD_Y: begin
          vectoring <= 1'b0;
          state <= CORDIC_FOLD;
        end
        ROTATE_ADD_X: state <= ROTATE_ADD_Y;
        ROTATE_ADD_Y: state <= ANGLE_NEXT;
        ANGLE_NEXT: begin
          if (band == 3'(NUM_SUBBANDS - 1)) begin
            second_pass <= 1'b1;
            component <= '0;
            state <= TOTAL_SELECT;
          end else begin
            band <= band + 3'd1;
            state <= ROTATE_SELECT_X;
          end
        end

        // Scale the magnitude by the level gain
        GAIN_LOAD: begin
          count <= '0;
          state <= GAIN_ITERATE;
        end
        GAIN_ITERATE: begin
          count <= count + 6'd1;
          if (count == 6'd15) begin
            state <= DIVIDE_START;
          end
        end

        // Divide by the code energy
        DIVIDE_START: begin
          count <= '0;
          state <= DIVIDE_ITERATE;
        end
        DIVIDE_ITERATE: begin
          count <= count + 6'd1;
          if (count == divide_count) begin
            state <= DIVIDE_WAIT;
          end
        end
        DIVIDE_WAIT: state <= LEVEL;

        // Drop lock on a weak block and keep the loop state
        // Subtraction then stops at the next capture, so a TxID that stops is
        // no longer removed at its old level.
        LEVEL: begin
          if (level_value_weak) begin
            acquire <= 1'b1;
            delay_lock <= 1'b0;
            level_lock <= 1'b0;
            state <= FINISH;
          end else begin
            state <= UPDATE_PHASE;
          end
        end

        // Update the loops
        UPDATE_PHASE: state <= UPDATE_DIFFERENCE;
        UPDATE_DIFFERENCE: state <= UPDATE_DELAY;
        UPDATE_DELAY: state <= UPDATE_COMPARE;
        UPDATE_COMPARE: state <= UPDATE_LEVEL;
        UPDATE_LEVEL: state <= UPDATE_STATE;
        UPDATE_STATE: begin
          if (!acquire && !(delay_lock && level_lock)) begin
            delay_lock <= delay_close;
            level_lock <= level_close && phase_close;
          end
          acquire <= 1'b0;
          state <= UPDATE_COMMIT;
        end
        UPDATE_COMMIT: state <= FINISH;

        default: state <= IDLE;
      endcase

      // Write the loop state a cycle after its step
      case (alu_step)
        UPDATE_DELAY: d_hat <= new_delay;
        UPDATE_LEVEL: a_hat <= alu_sum[15:0];
        UPDATE_STATE: phi_hat <= alu_sum[23:0];
        default: begin
        end
      endcase
      alu_step <= state;
    end
  end

  // Datapath registers

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        energy <= code_energy;
        mask <= '0;
      end

      SUM_SELECT: source <= sums[component];
      SUM_MASK: mask <= mask | (source[SUM_WIDTH-2:0] ^ {(SUM_WIDTH-1){source[SUM_WIDTH-1]}});
      SUM_SHIFT: begin
        sum_shift <= mask_shift;
        mask <= '0;
        accumulator[0] <= '0;
        accumulator[1] <= '0;
      end

      PRODUCT_SELECT_A: source <= sums[first_factor(band, term)];
      PRODUCT_LOAD_A: operand <= ACCUMULATOR_WIDTH'($signed(normal_value));
      PRODUCT_SELECT_B: source <= sums[second_factor(band, term)];
      PRODUCT_LOAD_B: begin
        multiplier_bits <= normal_value;
        negate <= term == 2'd3;
        product_target <= term[1];
        unsigned_mode <= 1'b0;
      end
      PRODUCT_ITERATE, GAIN_ITERATE: begin
        operand <= operand << 1;
        multiplier_bits <= multiplier_bits >> 1;
      end

      TOTAL_SELECT: source <= SUM_WIDTH'($signed(accumulator[component[0]]));
      TOTAL_MASK: mask <= mask | (source[SUM_WIDTH-2:0] ^ {(SUM_WIDTH-1){source[SUM_WIDTH-1]}});
      TOTAL_SHIFT: begin
        if (second_pass) begin
          total_shift <= mask_shift;
        end else begin
          step_shift <= mask_shift;
        end
        mask <= '0;
      end

      VECTOR_SELECT_X: source <= SUM_WIDTH'($signed(accumulator[0]));
      VECTOR_LOAD_X: x <= {{2{normal_value[15]}}, normal_value, 2'b00};
      VECTOR_SELECT_Y: source <= SUM_WIDTH'($signed(accumulator[1]));
      VECTOR_LOAD_Y: begin
        y <= {{2{normal_value[15]}}, normal_value, 2'b00};
        z <= '0;
      end

      CORDIC_FOLD: begin
        if (fold) begin
          x <= x_next;
          y <= y_next;
          z <= vectoring ? 24'h800000 : {~z[23], z[22:0]};
        end
      end
      CORDIC_ITERATE: begin
        x <= x_next;
        y <= y_next;
        z <= z_next;
      end

      DELTA: alpha <= z;
      ANGLE_START: begin
        accumulator[0] <= '0;
        accumulator[1] <= '0;
      end

      ROTATE_SELECT_X: source <= sums[{band, 1'b0}];
      ROTATE_LOAD_X: x <= {{2{normal_value[15]}}, normal_value, 2'b00};
      ROTATE_SELECT_Y: source <= sums[{band, 1'b1}];
      ROTATE_LOAD_Y: begin
        y <= {{2{normal_value[15]}}, normal_value, 2'b00};
        z <= angle;
      end

      GAIN_LOAD: begin
        operand <= ACCUMULATOR_WIDTH'(x);
        multiplier_bits <= gain;
        negate <= 1'b0;
        product_target <= 1'b0;
        unsigned_mode <= 1'b1;
        accumulator[0] <= '0;
      end

      DIVIDE_START: begin
        accumulator[1] <= '0;
        quotient <= '0;
        overflow <= 1'b0;
      end
      DIVIDE_ITERATE: accumulator[0] <= accumulator[0] << 1;

      LEVEL: level <= level_value;

      default: begin
      end
    endcase

    // Take each sum a cycle after its step
    case (alu_step)
      PRODUCT_ITERATE, GAIN_ITERATE: accumulator[product_target] <= alu_sum;
      DELTA: delta <= alu_sum[15:0];
      ANGLE_START, ANGLE_NEXT: angle <= alu_sum[23:0];
      ROTATE_ADD_X: accumulator[0] <= alu_sum;
      ROTATE_ADD_Y: accumulator[1] <= alu_sum;
      DIVIDE_ITERATE: begin
        accumulator[1] <= remainder;
        quotient <= {quotient[14:0], ~alu_sum[35]};
        overflow <= overflow | quotient[15];
      end
      UPDATE_PHASE: phase_measure <= alu_sum[23:0];
      UPDATE_DIFFERENCE: level_difference <= alu_sum[17:0];
      UPDATE_COMPARE: level_close <= level_difference[17] ? (!alu_sum[35] && alu_sum != '0) : !alu_sum[35];
      default: begin
      end
    endcase
  end

endmodule
