// Resolve read sequencer

module rslv_sequencer #(
  parameter int LANES = 4
) (
  input  logic       clk,
  input  logic       reset,

  // tile start from the command unit
  input  logic       tile_start,
  input  logic [1:0] tile_filter,
  input  logic [1:0] tile_format,

  // staging room
  input  logic       room_available,
  output logic       reserve,
  output logic       reserve_fp16,

  // read requests, broadcast to every partition
  output logic       rq_valid,
  output logic [7:0] rq_quad,
  output logic [1:0] rq_pass,
  output logic       rq_group,
  output logic [1:0] rq_filter,
  input  logic [3:0] rq_credit
);

  localparam int GROUPS = 4 / LANES;
  localparam logic LAST_GROUP = 1'(GROUPS - 1);
  localparam int CREDITS = rslv_pkg::READ_QUEUE_DEPTH;

  logic       running;
  logic       fp16;
  logic [7:0] quad;
  logic [1:0] pass;
  logic       group;
  logic [1:0] last_pass;
  logic       first;
  logic       last_of_quad;
  logic       credit_ok;
  logic       pace_ok;
  logic       issue;
  logic       first_issued;
  logic [3:0] credit [4];

  // The active command's fields stay put until its last read is granted.
  assign fp16 = tile_format == rslv_pkg::FORMAT_FP16;
  assign last_pass = tile_filter == rslv_pkg::FILTER_CUSTOM ? 2'd3 : 2'd0;
  assign first = pass == 2'd0 && group == 1'b0;
  assign last_of_quad = pass == last_pass && group == LAST_GROUP;

  // issue while every partition has read credit and staging has room
  assign credit_ok = credit[0] != 4'd0 && credit[1] != 4'd0 && credit[2] != 4'd0 && credit[3] != 4'd0;
  assign pace_ok = !(fp16 && first && first_issued);
  assign issue = (running || tile_start) && credit_ok && pace_ok && (!first || room_available);

  assign reserve = issue && first;
  assign reserve_fp16 = fp16;

  // walk quads, passes and channel groups, which wrap to zero at the end of a tile
  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
    end else if (issue && last_of_quad && quad == 8'd255) begin
      running <= 1'b0;
    end else if (tile_start) begin
      running <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      quad <= '0;
      pass <= '0;
      group <= 1'b0;
    end else if (issue) begin
      if (group != LAST_GROUP) begin
        group <= 1'b1;
      end else begin
        group <= 1'b0;
        if (pass != last_pass) begin
          pass <= pass + 2'd1;
        end else begin
          pass <= 2'd0;
          quad <= quad + 8'd1;
        end
      end
    end
  end

  // FP16 quads leave at most every second cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      first_issued <= 1'b0;
    end else begin
      first_issued <= issue && first;
    end
  end

  // read credits
  for (genvar b = 0; b < 4; b++) begin : g_credit
    always_ff @(posedge clk) begin
      if (reset) begin
        credit[b] <= 4'(CREDITS);
      end else if (issue != rq_credit[b]) begin
        credit[b] <= issue ? credit[b] - 4'd1 : credit[b] + 4'd1;
      end
    end
  end

  // output registers, wired straight to the partitions
  always_ff @(posedge clk) begin
    if (reset) begin
      rq_valid <= 1'b0;
    end else begin
      rq_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rq_quad <= quad;
      rq_pass <= pass;
      rq_group <= group;
      rq_filter <= tile_filter;
    end
  end

endmodule
