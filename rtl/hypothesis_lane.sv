// ============================================================================
// hypothesis_lane.sv     One hypothesis every four cycles, one layer a cycle
// ============================================================================

module hypothesis_lane (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  issue_valid,
  input  logic [6:0]            issue_hyp,
  input  logic [23:0]           issue_noise,
  input  pmi_pkg::cov_t         issue_cov,
  output logic                  busy,
  output logic                  mi_valid,
  output logic [6:0]            mi_hyp,
  output logic [7:0]            mi_value,
  output logic                  mi_last
);

  localparam int STAGES = 34;

  // ==========================================================================
  // Stage tracking
  // ==========================================================================

  // stage[t] is high t cycles after an issue; issues are at least four
  // cycles apart, so every stage holds at most one hypothesis
  logic [STAGES:0] stage;
  logic [STAGES:1] stage_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[STAGES - 1:1], issue_valid};
    end
  end

  assign stage = {stage_q, issue_valid};

  // ==========================================================================
  // Codebook decode
  // ==========================================================================

  logic [1:0] issue_rank;
  logic [2:0] issue_beam;
  logic [1:0] issue_co_phase;
  logic       issue_same_beam;

  always_comb begin
    issue_same_beam = 1'b0;
    if (issue_hyp < 7'd32) begin
      issue_rank = 2'd0;
      issue_beam = issue_hyp[4:2];
      issue_co_phase = issue_hyp[1:0];
    end else if (issue_hyp < 7'd64) begin
      issue_rank = 2'd1;
      issue_beam = issue_hyp[4:2];
      issue_co_phase = {1'b0, issue_hyp[0]};
      issue_same_beam = !issue_hyp[1];
    end else begin
      // 64 and 80 are multiples of 16, so h - 64 and h - 80 are h[3:0]
      issue_rank = (issue_hyp < 7'd80) ? 2'd2 : 2'd3;
      issue_beam = issue_hyp[3:1];
      issue_co_phase = {1'b0, issue_hyp[0]};
    end
  end

  // ==========================================================================
  // Context, copied every four stages
  // ==========================================================================

  logic [6:0] context_hypothesis [6];
  logic [1:0] context_rank [6];
  logic       context_same_beam [6];

  always_ff @(posedge clk) begin
    if (stage[0]) begin
      context_hypothesis[0] <= issue_hyp;
      context_rank[0] <= issue_rank;
      context_same_beam[0] <= issue_same_beam;
    end
    for (int i = 1; i < 6; i++) begin
      if (stage[4 * i]) begin
        context_hypothesis[i] <= context_hypothesis[i - 1];
        context_rank[i] <= context_rank[i - 1];
        context_same_beam[i] <= context_same_beam[i - 1];
      end
    end
  end

  // ==========================================================================
  // Datapath
  // ==========================================================================

  logic [3:0][30:0] gram_diagonal;
  logic [5:0][30:0] gram_re;
  logic [5:0][30:0] gram_im;
  logic [27:0]      loading;

  lane_gram gram (
    .clk            (clk),
    .stage          (stage[8:0]),
    .issue_cov      (issue_cov),
    .issue_beam     (issue_beam),
    .issue_co_phase (issue_co_phase),
    .issue_rank     (issue_rank),
    .issue_noise    (issue_noise),
    .diagonal       (gram_diagonal),
    .off_re         (gram_re),
    .off_im         (gram_im),
    .loading        (loading)
  );

  logic [3:0][19:0] a;
  logic [5:0][19:0] b_re;
  logic [5:0][19:0] b_im;
  logic [4:0]       exponent;

  lane_normalize normalize (
    .clk       (clk),
    .stage     (stage[8:8]),
    .rank      (context_rank[1]),
    .same_beam (context_same_beam[1]),
    .diagonal  (gram_diagonal),
    .off_re    (gram_re),
    .off_im    (gram_im),
    .a         (a),
    .b_re      (b_re),
    .b_im      (b_im),
    .exponent  (exponent)
  );

  logic [3:0][19:0] pair_diagonal;
  logic [41:0]      pivot_product;
  logic [41:0]      determinant;
  logic [1:0][6:0]  half_exponent;
  logic [1:0]       void_half;

  lane_eliminate eliminate (
    .clk           (clk),
    .stage         (stage[26:9]),
    .a             (a),
    .b_re          (b_re),
    .b_im          (b_im),
    .pair_diagonal (pair_diagonal),
    .pivot_product (pivot_product),
    .determinant   (determinant),
    .exponent      (half_exponent),
    .void_half     (void_half)
  );

  logic backend_busy;

  lane_backend backend (
    .clk           (clk),
    .rst_n         (rst_n),
    .stage         (stage[34:8]),
    .hypothesis    (context_hypothesis[5]),
    .rank          (context_rank[5]),
    .loading       (loading),
    .exponent      (exponent),
    .pair_diagonal (pair_diagonal),
    .pivot_product (pivot_product),
    .determinant   (determinant),
    .half_exponent (half_exponent),
    .void_half     (void_half),
    .busy          (backend_busy),
    .mi_valid      (mi_valid),
    .mi_hyp        (mi_hyp),
    .mi_value      (mi_value),
    .mi_last       (mi_last)
  );

  assign busy = (|stage_q) || backend_busy;

endmodule
