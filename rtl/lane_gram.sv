// ============================================================================
// lane_gram.sv           Precoded Gram matrix with noise loading
// ============================================================================

module lane_gram (
  input  logic                  clk,
  input  logic [8:0]            stage,
  input  pmi_pkg::cov_t         issue_cov,
  input  logic [2:0]            issue_beam,
  input  logic [1:0]            issue_co_phase,
  input  logic [1:0]            issue_rank,
  input  logic [23:0]           issue_noise,
  output logic [3:0][30:0]      diagonal,
  output logic [5:0][30:0]      off_re,
  output logic [5:0][30:0]      off_im,
  output logic [27:0]           loading
);

  // Entries are Z[zeta] values E + zeta O with zeta = e^(j pi / 4); the
  // columns are [v; +/-phi v] for the beams l and l + 4, so the rank 4 Gram
  // is built from three 2x2 port blocks in three beam-pair phases.
  typedef struct packed {
    logic signed [29:0] even_re;
    logic signed [29:0] even_im;
    logic signed [29:0] odd_re;
    logic signed [29:0] odd_im;
  } zeta_t;

  function automatic zeta_t zeta_add(input zeta_t x, input zeta_t y);
    zeta_t sum;
    sum.even_re = x.even_re + y.even_re;
    sum.even_im = x.even_im + y.even_im;
    sum.odd_re = x.odd_re + y.odd_re;
    sum.odd_im = x.odd_im + y.odd_im;
    return sum;
  endfunction

  function automatic zeta_t zeta_sub(input zeta_t x, input zeta_t y);
    zeta_t difference;
    difference.even_re = x.even_re - y.even_re;
    difference.even_im = x.even_im - y.even_im;
    difference.odd_re = x.odd_re - y.odd_re;
    difference.odd_im = x.odd_im - y.odd_im;
    return difference;
  endfunction

  // Times j^quarter, with one copy of the quarter for each field
  function automatic logic signed [29:0] turn_re(input logic signed [29:0] re,
                                                 input logic signed [29:0] im,
                                                 input logic [1:0] quarter);
    case (quarter)
      2'd0:    return re;
      2'd1:    return -im;
      2'd2:    return -re;
      default: return im;
    endcase
  endfunction

  function automatic logic signed [29:0] turn_im(input logic signed [29:0] re,
                                                 input logic signed [29:0] im,
                                                 input logic [1:0] quarter);
    case (quarter)
      2'd0:    return im;
      2'd1:    return re;
      2'd2:    return -im;
      default: return -re;
    endcase
  endfunction

  function automatic zeta_t zeta_turn(input zeta_t x, input logic [3:0][1:0] quarter);
    zeta_t turned;
    turned.even_re = turn_re(x.even_re, x.even_im, quarter[0]);
    turned.even_im = turn_im(x.even_re, x.even_im, quarter[1]);
    turned.odd_re = turn_re(x.odd_re, x.odd_im, quarter[2]);
    turned.odd_im = turn_im(x.odd_re, x.odd_im, quarter[3]);
    return turned;
  endfunction

  // select[0] takes first, select[1] second, neither the third value
  function automatic logic [29:0] choose(input logic [1:0] select,
                                         input logic [29:0] first,
                                         input logic [29:0] second,
                                         input logic [29:0] other);
    if (select[0]) begin
      return first;
    end
    if (select[1]) begin
      return second;
    end
    return other;
  endfunction

  function automatic zeta_t zeta_pick(input logic [3:0][1:0] select, input zeta_t first,
                                      input zeta_t second, input zeta_t other);
    zeta_t picked;
    picked.even_re = choose(select[0], first.even_re, second.even_re, other.even_re);
    picked.even_im = choose(select[1], first.even_im, second.even_im, other.even_im);
    picked.odd_re = choose(select[2], first.odd_re, second.odd_re, other.odd_re);
    picked.odd_im = choose(select[3], first.odd_im, second.odd_im, other.odd_im);
    return picked;
  endfunction

  function automatic logic signed [29:0] gate(input logic signed [25:0] value, input logic on);
    return on ? 30'(value) : 30'sd0;
  endfunction

  // conj(E + zeta O) = conj(E) + zeta (-j conj(O))
  function automatic zeta_t zeta_conj(input zeta_t x);
    return '{x.even_re, -x.even_im, -x.odd_im, -x.odd_re};
  endfunction

  function automatic zeta_t zeta_place(input logic signed [25:0] re,
                                       input logic signed [25:0] im,
                                       input logic odd);
    zeta_t placed;
    placed = '0;
    if (odd) begin
      placed.odd_re = 30'(re);
      placed.odd_im = 30'(im);
    end else begin
      placed.even_re = 30'(re);
      placed.even_im = 30'(im);
    end
    return placed;
  endfunction

  // Both quarters are equal copies, one for each half
  function automatic logic signed [49:0] pair_turn(input logic signed [23:0] re,
                                                   input logic signed [23:0] im,
                                                   input logic [1:0] quarter_re,
                                                   input logic [1:0] quarter_im);
    logic signed [24:0] out_re;
    logic signed [24:0] out_im;
    case (quarter_re)
      2'd0:    out_re = 25'(re);
      2'd1:    out_re = -25'(im);
      2'd2:    out_re = -25'(re);
      default: out_re = 25'(im);
    endcase
    case (quarter_im)
      2'd0:    out_im = 25'(im);
      2'd1:    out_im = 25'(re);
      2'd2:    out_im = -25'(im);
      default: out_im = -25'(re);
    endcase
    return {out_re, out_im};
  endfunction

  // ==========================================================================
  // Issue capture
  // ==========================================================================

  pmi_pkg::cov_t     covariance;
  logic [1:0]        co_phase;
  logic [1:0]        rank;
  logic [23:0]       noise;

  // Read only in stage 1, so the capture needs no enable
  always_ff @(posedge clk) begin
    covariance <= issue_cov;
    co_phase <= issue_co_phase;
    rank <= issue_rank;
    noise <= issue_noise;
  end

  // The beam is held as kept copies of its turn and parity. turn_copy 0 to
  // 5 turn w01, w23 and t03 (real, imaginary), 6 and 7 turn t12 back.
  // odd_copy 0 to 3 select c11, d11, c22 and d22, 4 feeds block_odd.
  localparam int TURN_BEAM_COPIES = 6;
  localparam int ODD_SELECTS = 5;

  logic [1:0] turn_copy [TURN_BEAM_COPIES + 2];
  logic       odd_copy [ODD_SELECTS];

  for (genvar n = 0; n < TURN_BEAM_COPIES; n++) begin : g_turn_beam
    logic [1:0] copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= issue_beam[2:1];
    end

    assign turn_copy[n] = copy;
  end

  for (genvar n = TURN_BEAM_COPIES; n < TURN_BEAM_COPIES + 2; n++) begin : g_turn_back
    logic [1:0] copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= issue_beam[0] ? (2'd3 - issue_beam[2:1]) : (2'd0 - issue_beam[2:1]);
    end

    assign turn_copy[n] = copy;
  end

  for (genvar n = 0; n < ODD_SELECTS; n++) begin : g_odd_copy
    logic copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= issue_beam[0];
    end

    assign odd_copy[n] = copy;
  end

  // ==========================================================================
  // Select copies
  // ==========================================================================

  // Every select below is held in several flops, each driving about 30
  // loads. Each copy is kept, because synthesis would otherwise merge the
  // copies into one flop and buffer its net as a long chain.
  localparam int BLOCK_LOADS = 19;
  localparam int ODD_COPIES = 18;
  localparam int PAIR_COPIES = 16;
  localparam int TURN_COPIES = 8;
  localparam int SLOT_LOADS = 16;
  localparam int SCALE_COPIES = 8;
  localparam int ENTRY_LOADS = 4;

  logic       block_load [BLOCK_LOADS];
  logic [1:0] pair_phase [PAIR_COPIES];
  logic       slot_load [SLOT_LOADS];
  logic       loading_select;
  logic [1:0] scale_phase [SCALE_COPIES];
  logic [3:0] entry_load [ENTRY_LOADS];
  logic       loading_load;

  for (genvar n = 0; n < BLOCK_LOADS; n++) begin : g_block_load
    logic copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= stage[0];
    end

    assign block_load[n] = copy;
  end

  // pair_phase is {stage 3, stage 2}
  for (genvar n = 0; n < PAIR_COPIES; n++) begin : g_pair_phase
    logic [1:0] copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= stage[2:1];
    end

    assign pair_phase[n] = copy;
  end

  for (genvar n = 0; n < SLOT_LOADS; n++) begin : g_slot_load
    logic copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= stage[2] || stage[3] || stage[4];
    end

    assign slot_load[n] = copy;
  end

  // scale_phase is {stage 7, stage 6}
  for (genvar n = 0; n < SCALE_COPIES; n++) begin : g_scale_phase
    logic [1:0] copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= stage[6:5];
    end

    assign scale_phase[n] = copy;
  end

  // entry_load is stages 8 to 5
  for (genvar n = 0; n < ENTRY_LOADS; n++) begin : g_entry_load
    logic [3:0] copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= stage[7:4];
    end

    assign entry_load[n] = copy;
  end

  always_ff @(posedge clk) begin
    loading_select <= stage[2] || stage[3];
    loading_load <= stage[4];
  end

  // ==========================================================================
  // Port blocks
  // ==========================================================================

  // Block 11 covers ports 0 and 1, block 22 ports 2 and 3, block 12 the
  // cross terms. a = T0 + T3, b = T0 - T3, c = T1 + T2, d = T1 - T2.
  logic signed [24:0] w01_re;
  logic signed [24:0] w01_im;
  logic signed [24:0] w23_re;
  logic signed [24:0] w23_im;
  logic signed [24:0] t03_re;
  logic signed [24:0] t03_im;
  logic signed [24:0] t12_re;
  logic signed [24:0] t12_im;

  assign {w01_re, w01_im} = pair_turn(covariance.off_re[0], covariance.off_im[0], turn_copy[0], turn_copy[1]);
  assign {w23_re, w23_im} = pair_turn(covariance.off_re[5], covariance.off_im[5], turn_copy[2], turn_copy[3]);
  assign {t03_re, t03_im} = pair_turn(covariance.off_re[2], covariance.off_im[2], turn_copy[4], turn_copy[5]);
  assign {t12_re, t12_im} = pair_turn(covariance.off_re[3], covariance.off_im[3], turn_copy[6], turn_copy[7]);

  logic               block_odd [ODD_COPIES];
  logic [1:0]         block_co_phase [TURN_COPIES];
  logic signed [24:0] a11;
  logic signed [24:0] b11;
  logic signed [25:0] c11;
  logic signed [25:0] d11;
  logic signed [24:0] a22;
  logic signed [24:0] b22;
  logic signed [25:0] c22;
  logic signed [25:0] d22;
  logic signed [24:0] a12_re;
  logic signed [24:0] a12_im;
  logic signed [24:0] b12_re;
  logic signed [24:0] b12_im;
  logic signed [25:0] c12_re;
  logic signed [25:0] c12_im;
  logic signed [25:0] d12_re;
  logic signed [25:0] d12_im;

  for (genvar n = 0; n < ODD_COPIES; n++) begin : g_block_odd
    logic copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (block_load[0]) begin
        copy <= odd_copy[4];
      end
    end

    assign block_odd[n] = copy;
  end

  for (genvar n = 0; n < TURN_COPIES; n++) begin : g_block_co_phase
    logic [1:0] copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (block_load[1]) begin
        copy <= co_phase;
      end
    end

    assign block_co_phase[n] = copy;
  end

  always_ff @(posedge clk) begin
    if (block_load[2]) a11 <= 25'($signed(covariance.diag[0])) + 25'($signed(covariance.diag[1]));
    if (block_load[3]) b11 <= 25'($signed(covariance.diag[0])) - 25'($signed(covariance.diag[1]));
    if (block_load[4]) c11 <= odd_copy[0] ? (26'(w01_re) - 26'(w01_im)) : (26'(w01_re) <<< 1);
    if (block_load[5]) d11 <= odd_copy[1] ? (26'(w01_re) + 26'(w01_im)) : (26'(w01_im) <<< 1);
    if (block_load[6]) a22 <= 25'($signed(covariance.diag[2])) + 25'($signed(covariance.diag[3]));
    if (block_load[7]) b22 <= 25'($signed(covariance.diag[2])) - 25'($signed(covariance.diag[3]));
    if (block_load[8]) c22 <= odd_copy[2] ? (26'(w23_re) - 26'(w23_im)) : (26'(w23_re) <<< 1);
    if (block_load[9]) d22 <= odd_copy[3] ? (26'(w23_re) + 26'(w23_im)) : (26'(w23_im) <<< 1);
    if (block_load[10]) a12_re <= 25'($signed(covariance.off_re[1])) + 25'($signed(covariance.off_re[4]));
    if (block_load[11]) a12_im <= 25'($signed(covariance.off_im[1])) + 25'($signed(covariance.off_im[4]));
    if (block_load[12]) b12_re <= 25'($signed(covariance.off_re[1])) - 25'($signed(covariance.off_re[4]));
    if (block_load[13]) b12_im <= 25'($signed(covariance.off_im[1])) - 25'($signed(covariance.off_im[4]));
    if (block_load[14]) c12_re <= 26'(t03_re) + 26'(t12_re);
    if (block_load[15]) c12_im <= 26'(t03_im) + 26'(t12_im);
    if (block_load[16]) d12_re <= 26'(t03_re) - 26'(t12_re);
    if (block_load[17]) d12_im <= 26'(t03_im) - 26'(t12_im);
  end

  // Noise loading 4 r sigma^2
  logic [27:0] load_value;

  always_ff @(posedge clk) begin
    if (block_load[18]) begin
      case (rank)
        2'd0:    load_value <= 28'(noise) << 2;
        2'd1:    load_value <= 28'(noise) << 3;
        2'd2:    load_value <= (28'(noise) << 3) + (28'(noise) << 2);
        default: load_value <= 28'(noise) << 4;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (loading_load) begin
      loading <= load_value;
    end
  end

  // ==========================================================================
  // Beam-pair phase: X, P and Q
  // ==========================================================================

  // Stage 2 takes the pair (l, l), stage 3 (l + 4, l + 4), stage 4 (l, l + 4).
  // Odd beams place c and d in the odd part, one block_odd copy per field.
  zeta_t a11_z;
  zeta_t b11_z;
  zeta_t c11_z;
  zeta_t d11_z;
  zeta_t a22_z;
  zeta_t b22_z;
  zeta_t c22_z;
  zeta_t d22_z;
  zeta_t a12_z;
  zeta_t b12_z;
  zeta_t c12_z;
  zeta_t d12_z;

  always_comb begin
    a11_z = zeta_place(26'(a11), 26'sd0, 1'b0);
    b11_z = zeta_place(26'(b11), 26'sd0, 1'b0);
    a22_z = zeta_place(26'(a22), 26'sd0, 1'b0);
    b22_z = zeta_place(26'(b22), 26'sd0, 1'b0);
    a12_z = zeta_place(26'(a12_re), 26'(a12_im), 1'b0);
    b12_z = zeta_place(26'(b12_re), 26'(b12_im), 1'b0);
    c11_z = '{gate(c11, !block_odd[0]), 30'sd0, gate(c11, block_odd[1]), gate(-c11, block_odd[2])};
    d11_z = '{30'sd0, gate(d11, !block_odd[3]), gate(d11, block_odd[4]), gate(d11, block_odd[4])};
    c22_z = '{gate(c22, !block_odd[5]), 30'sd0, gate(c22, block_odd[6]), gate(-c22, block_odd[7])};
    d22_z = '{30'sd0, gate(d22, !block_odd[8]), gate(d22, block_odd[9]), gate(d22, block_odd[9])};
    c12_z = '{gate(c12_re, !block_odd[10]), gate(c12_im, !block_odd[11]),
              gate(c12_re, block_odd[12]), gate(c12_im, block_odd[13])};
    d12_z = '{gate(d12_re, !block_odd[14]), gate(d12_im, !block_odd[15]),
              gate(d12_re, block_odd[16]), gate(d12_im, block_odd[17])};
  end

  zeta_t x11;
  zeta_t x22;
  zeta_t x_forward;
  zeta_t x_backward;
  zeta_t turned_forward;
  zeta_t turned_backward;

  always_comb begin
    x11 = zeta_pick({pair_phase[3], pair_phase[2], pair_phase[1], pair_phase[0]},
                    zeta_add(a11_z, c11_z), zeta_sub(a11_z, c11_z), zeta_sub(b11_z, d11_z));
    x22 = zeta_pick({pair_phase[7], pair_phase[6], pair_phase[5], pair_phase[4]},
                    zeta_add(a22_z, c22_z), zeta_sub(a22_z, c22_z), zeta_sub(b22_z, d22_z));
    x_forward = zeta_pick({pair_phase[11], pair_phase[10], pair_phase[9], pair_phase[8]},
                          zeta_add(a12_z, c12_z), zeta_sub(a12_z, c12_z), zeta_sub(b12_z, d12_z));
    x_backward = zeta_pick({pair_phase[15], pair_phase[14], pair_phase[13], pair_phase[12]},
                           zeta_add(a12_z, c12_z), zeta_sub(a12_z, c12_z), zeta_add(b12_z, d12_z));
    turned_forward = zeta_turn(x_forward, {block_co_phase[3], block_co_phase[2],
                                           block_co_phase[1], block_co_phase[0]});
    turned_backward = zeta_conj(zeta_turn(x_backward, {block_co_phase[7], block_co_phase[6],
                                                       block_co_phase[5], block_co_phase[4]}));
  end

  // Read only in the stage after each write, so P and Q need no enable
  zeta_t p1;
  zeta_t p2;
  zeta_t q1;
  zeta_t q2;

  always_ff @(posedge clk) begin
    p1 <= zeta_add(x11, x22);
    p2 <= zeta_sub(x11, x22);
    q1 <= zeta_add(turned_forward, turned_backward);
    q2 <= zeta_sub(turned_forward, turned_backward);
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  // Slot 0 = P1 + Q1, 1 = P1 - Q1, 2 = P2 - Q2, 3 = P2 + Q2; slots 0 and 1
  // are diagonal entries in stages 3 and 4 and take the noise loading
  logic [3:0][29:0] slot_even_re;
  logic [3:0][29:0] slot_even_im;
  logic [3:0][29:0] slot_odd_difference;
  logic [3:0][29:0] slot_odd_sum;
  zeta_t [3:0]      slot;
  logic signed [29:0] slot_loading;

  always_comb begin
    slot[0] = zeta_add(p1, q1);
    slot[1] = zeta_sub(p1, q1);
    slot[2] = zeta_sub(p2, q2);
    slot[3] = zeta_add(p2, q2);
    slot_loading = loading_select ? 30'(load_value) : 30'sd0;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (slot_load[4 * i]) begin
        slot_even_re[i] <= (i < 2) ? slot[i].even_re + slot_loading : slot[i].even_re;
      end
      if (slot_load[4 * i + 1]) begin
        slot_even_im[i] <= slot[i].even_im;
      end
      if (slot_load[4 * i + 2]) begin
        slot_odd_difference[i] <= slot[i].odd_re - slot[i].odd_im;
      end
      if (slot_load[4 * i + 3]) begin
        slot_odd_sum[i] <= slot[i].odd_re + slot[i].odd_im;
      end
    end
  end

  // ==========================================================================
  // Odd part times 1/sqrt(2)
  // ==========================================================================

  logic [3:0][29:0] scale_input;
  logic [3:0][29:0] scale_even;

  always_comb begin
    scale_input[0] = choose(scale_phase[0], slot_odd_difference[0], slot_odd_difference[2], slot_odd_difference[0]);
    scale_input[1] = choose(scale_phase[1], slot_odd_sum[0], slot_odd_sum[2], slot_odd_difference[1]);
    scale_input[2] = choose(scale_phase[2], slot_odd_difference[1], slot_odd_difference[3], slot_odd_difference[2]);
    scale_input[3] = choose(scale_phase[3], slot_odd_sum[1], slot_odd_sum[3], slot_odd_sum[2]);
    scale_even[0] = choose(scale_phase[4], slot_even_re[0], slot_even_re[2], slot_even_re[0]);
    scale_even[1] = choose(scale_phase[5], slot_even_im[0], slot_even_im[2], slot_even_re[1]);
    scale_even[2] = choose(scale_phase[6], slot_even_re[1], slot_even_re[3], slot_even_re[2]);
    scale_even[3] = choose(scale_phase[7], slot_even_im[1], slot_even_im[3], slot_even_im[2]);
  end

  // K = 46341 = 2^15 + 2^13 + 2^12 + 2^10 + 2^8 + 2^2 + 1
  function automatic logic signed [46:0] times_k(input logic signed [29:0] value);
    logic signed [46:0] x;
    x = 47'(value);
    return (x <<< 15) + (x <<< 13) + (x <<< 12) + (x <<< 10) + (x <<< 8) + (x <<< 2) + x;
  endfunction

  // Read only in the stage after each write, so no enable
  logic [3:0][46:0] scaled;
  logic [3:0][29:0] scaled_even;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      scaled[i] <= times_k(scale_input[i]);
    end
    scaled_even <= scale_even;
  end

  // ==========================================================================
  // Final entries
  // ==========================================================================

  logic signed [3:0][30:0] entry;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic signed [46:0] product;
      product = $signed(scaled[i]);
      entry[i] = 31'($signed(scaled_even[i])) + 31'((product + 47'sd32767 + $signed({46'd0, product[16]})) >>> 16);
    end
  end

  // entry_load[i] enables the registers fed by entry i
  always_ff @(posedge clk) begin
    if (entry_load[0][0]) diagonal[0] <= entry[0];
    if (entry_load[1][0]) diagonal[2] <= entry[1];
    if (entry_load[2][0]) off_re[1] <= entry[2];
    if (entry_load[3][0]) off_im[1] <= entry[3];
    if (entry_load[0][1]) diagonal[1] <= entry[0];
    if (entry_load[1][1]) diagonal[3] <= entry[1];
    if (entry_load[2][1]) off_re[4] <= entry[2];
    if (entry_load[3][1]) off_im[4] <= entry[3];
    if (entry_load[0][2]) off_re[0] <= entry[0];
    if (entry_load[1][2]) off_im[0] <= entry[1];
    if (entry_load[2][2]) off_re[5] <= entry[2];
    if (entry_load[3][2]) off_im[5] <= entry[3];
    if (entry_load[0][3]) off_re[2] <= entry[0];
    if (entry_load[1][3]) off_im[2] <= entry[1];
    if (entry_load[2][3]) off_re[3] <= entry[2];
    if (entry_load[3][3]) off_im[3] <= -entry[3];
  end

endmodule
