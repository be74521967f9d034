// Trigger sequencing and acceptance

module trig_sequence (
  input  logic clk_sample,
  input  logic rst_n,
  input  logic sequence_en,
  input  logic [63:0] a_hits,
  input  logic [63:0] b_hits,
  input  logic word_open,
  input  logic seq_wait,
  input  logic seq_restart,
  output logic trigger,
  output logic [63:0] first_hit
);

  logic a_seen;
  logic taken;
  logic a_seen_now;
  logic taken_now;
  logic accept;
  logic [63:0] after_a;
  logic [63:0] candidates;
  logic [63:0] after_candidate;
  logic any_candidate;

  // Clear both flags in the cycle the segment is armed
  assign a_seen_now = a_seen && !seq_restart;
  assign taken_now = taken && !seq_restart;

  // Accept one trigger per segment from open words
  assign accept = word_open && seq_wait && !taken_now;

  // Find the B hits after the earliest A hit
  trig_prefix_or #(
    .WIDTH(64)
  ) u_after_a (
    .bits(a_hits),
    .below(after_a)
  );

  // Select the hits that may trigger
  always_comb begin
    if (!sequence_en) begin
      candidates = a_hits;
    end else if (a_seen_now) begin
      candidates = b_hits;
    end else begin
      candidates = b_hits & after_a;
    end
  end

  // Keep the earliest of them
  trig_prefix_or #(
    .WIDTH(64)
  ) u_after_candidate (
    .bits(candidates),
    .below(after_candidate)
  );

  assign first_hit = candidates & ~after_candidate;

  // Decide the trigger from the three sets in parallel, to keep the flag selection off the long path
  always_comb begin
    if (!sequence_en) begin
      any_candidate = |a_hits;
    end else if (a_seen_now) begin
      any_candidate = |b_hits;
    end else begin
      any_candidate = |(b_hits & after_a);
    end
  end

  assign trigger = accept && any_candidate;

  // Remember an A hit that found no later B
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      a_seen <= 1'b0;
      taken  <= 1'b0;
    end else begin
      a_seen <= !trigger && (a_seen_now || (accept && sequence_en && |a_hits));
      taken  <= trigger || taken_now;
    end
  end

endmodule
