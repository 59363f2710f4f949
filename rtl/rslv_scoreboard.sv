// Pixel-range scoreboard

module rslv_scoreboard #(
  parameter int LANES = 4
) (
  input  logic       clk,
  input  logic       reset,

  input  logic       cmd_accept,
  input  logic       active_custom,
  input  logic [3:0] rq_credit,

  // registered state, sent to the partitions
  output logic       sb_active,
  output logic [1:0] sb_epoch,
  output logic [8:0] sb_boundary,
  output logic       sb_queued,
  output logic [1:0] sb_queued_epoch,

  // commands accepted, here and in the partitions' copies
  output logic [1:0] accepted_epoch,
  output logic [1:0] shown_epoch,
  output logic       retire
);

  localparam int GROUPS = 4 / LANES;

  logic [2:0] last_request;
  logic [2:0] request_count [4];
  logic [3:0] ahead [4];
  logic [3:0] ahead_now [4];
  logic [3:0] quad_done;
  logic       advance;
  logic       active_kept;
  logic       active_next;
  logic [1:0] epoch_next;
  logic [8:0] boundary_next;
  logic       queued_next;
  logic [1:0] queued_epoch_next;

  assign last_request = active_custom ? 3'(4 * GROUPS - 1) : 3'(GROUPS - 1);

  // count granted requests into whole quads per partition
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign quad_done[b] = rq_credit[b] && request_count[b] == last_request;
    assign ahead_now[b] = ahead[b] + 4'(quad_done[b]);

    always_ff @(posedge clk) begin
      if (reset) begin
        request_count[b] <= '0;
        ahead[b] <= '0;
      end else begin
        if (rq_credit[b]) begin
          request_count[b] <= quad_done[b] ? 3'd0 : request_count[b] + 3'd1;
        end
        ahead[b] <= ahead_now[b] - 4'(advance);
      end
    end
  end

  // boundary moves when every partition has granted the next quad
  assign advance = sb_active && ahead_now[0] != 4'd0 && ahead_now[1] != 4'd0
                && ahead_now[2] != 4'd0 && ahead_now[3] != 4'd0;
  assign retire = advance && sb_boundary == 9'd255;

  // next state, written in one register update
  always_comb begin
    active_kept = sb_active && !retire;
    active_next = active_kept || (retire && sb_queued);
    epoch_next = retire ? sb_queued_epoch : sb_epoch;
    boundary_next = retire ? 9'd0 : sb_boundary + 9'(advance);
    queued_next = sb_queued && !retire;
    queued_epoch_next = sb_queued_epoch;
    if (cmd_accept) begin
      if (!active_next) begin
        active_next = 1'b1;
        epoch_next = accepted_epoch;
        boundary_next = 9'd0;
      end else begin
        queued_next = 1'b1;
        queued_epoch_next = accepted_epoch;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sb_active <= 1'b0;
      sb_epoch <= '0;
      sb_boundary <= '0;
      sb_queued <= 1'b0;
      sb_queued_epoch <= '0;
      accepted_epoch <= '0;
      shown_epoch <= '0;
    end else begin
      sb_active <= active_next;
      sb_epoch <= epoch_next;
      sb_boundary <= boundary_next;
      sb_queued <= queued_next;
      sb_queued_epoch <= queued_epoch_next;
      accepted_epoch <= accepted_epoch + 2'(cmd_accept);
      shown_epoch <= accepted_epoch;
    end
  end

endmodule
