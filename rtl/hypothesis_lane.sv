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

  localparam int STAGES = 27;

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

  logic [6:0] context_hypothesis [4];
  logic [1:0] context_rank [4];
  logic       context_same_beam [4];

  always_ff @(posedge clk) begin
    if (stage[0]) begin
      context_hypothesis[0] <= issue_hyp;
      context_rank[0] <= issue_rank;
      context_same_beam[0] <= issue_same_beam;
    end
    for (int i = 1; i < 4; i++) begin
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

  logic [3:0][15:0] a;
  logic [5:0][15:0] b_re;
  logic [5:0][15:0] b_im;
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

  logic [30:0] minor;
  logic [32:0] p12;
  logic [32:0] p02;
  logic [32:0] p01;

  lane_minors minors (
    .clk   (clk),
    .stage (stage[15:9]),
    .a     (a),
    .b_re  (b_re),
    .b_im  (b_im),
    .minor (minor),
    .p12   (p12),
    .p02   (p02),
    .p01   (p01)
  );

  logic [30:0] determinant;

  lane_determinant determinant_unit (
    .clk         (clk),
    .stage       (stage[24:9]),
    .a           (a),
    .b_re        (b_re),
    .b_im        (b_im),
    .p12         (p12),
    .p02         (p02),
    .p01         (p01),
    .minor       (minor),
    .determinant (determinant)
  );

  logic backend_busy;

  lane_backend backend (
    .clk         (clk),
    .rst_n       (rst_n),
    .stage       (stage[27:8]),
    .hypothesis  (context_hypothesis[3]),
    .rank        (context_rank[3]),
    .loading     (loading),
    .exponent    (exponent),
    .minor       (minor),
    .determinant (determinant),
    .corner      (a[3]),
    .column_re   ({b_re[5], b_re[4], b_re[2]}),
    .column_im   ({b_im[5], b_im[4], b_im[2]}),
    .busy        (backend_busy),
    .mi_valid    (mi_valid),
    .mi_hyp      (mi_hyp),
    .mi_value    (mi_value),
    .mi_last     (mi_last)
  );

  assign busy = (|stage_q) || backend_busy;

endmodule
