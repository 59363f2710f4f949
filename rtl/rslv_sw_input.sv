// Sample-write input

module rslv_sw_input (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // north port, sw_ready as seen outside
  input  logic         sw_valid,
  input  logic         sw_ready,
  input  logic [255:0] sw_data,
  input  logic [9:0]   sw_pixel,
  input  logic [3:0]   sw_mask,
  input  logic [1:0]   sw_subpass,
  output logic         sw_ready_reg,

  // command acceptance and resolves in flight
  input  logic         cmd_accept,
  input  logic [1:0]   cmd_subpass,
  input  logic [1:0]   accepted_epoch,
  input  logic [1:0]   shown_epoch,
  input  logic         active,
  input  logic [1:0]   active_subpass,
  input  logic         queued,
  input  logic [1:0]   queued_subpass,

  // partition write ports
  output logic [3:0]   wr_valid,
  output logic [7:0]   wr_quad,
  output logic [3:0]   wr_mask,
  output logic [1:0]   wr_epoch,
  output logic [255:0] wr_data,
  input  logic [3:0]   wr_credit,

  // events
  output logic         write_accepted,
  output logic [1:0]   write_accepted_epoch,
  output logic         late_write
);

  localparam int CREDITS = rslv_pkg::WRITE_QUEUE_DEPTH;

  typedef struct packed {
    logic [1:0] bank;
    logic [7:0] quad;
    logic [3:0] mask;
    logic [1:0] epoch;
  } write_tag_t;

  logic           accept;
  logic           late;
  write_tag_t     input_tag;
  logic           head_valid;
  write_tag_t     head_tag;
  logic [255:0]   head_data;
  logic           skid_valid;
  write_tag_t     skid_tag;
  logic [255:0]   skid_data;
  logic           head_clk;
  logic           skid_clk;
  logic           issue_clk;
  logic           head_load;
  logic           skid_load;
  logic [2:0]     credit [4];
  logic           credit_ok;
  logic           epoch_ok;
  logic           issue;

  assign accept = sw_valid && sw_ready;

  // decode pixel and stamp epoch
  assign input_tag.bank = {sw_pixel[5], sw_pixel[0]};
  assign input_tag.quad = {sw_pixel[9:6], sw_pixel[4:1]};
  assign input_tag.mask = sw_mask;
  assign input_tag.epoch = accepted_epoch + {1'b0, cmd_accept};

  // flag a write behind a resolve of its own subpass
  assign late = (active && active_subpass == sw_subpass)
             || (queued && queued_subpass == sw_subpass)
             || (cmd_accept && cmd_subpass == sw_subpass);

  // Hold the head while its epoch is one ahead of the partitions' copy of the scoreboard.
  assign credit_ok = credit[head_tag.bank] != 3'd0;
  assign epoch_ok = head_tag.epoch != shown_epoch + 2'd1;
  assign issue = head_valid && credit_ok && epoch_ok;

  // head register and skid buffer
  assign head_load = issue ? (skid_valid || accept) : (!head_valid && accept);
  assign skid_load = head_valid && !issue && accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      sw_ready_reg <= 1'b1;
    end else begin
      head_valid <= head_load || (head_valid && !issue);
      skid_valid <= skid_load || (skid_valid && !issue);
      sw_ready_reg <= !(skid_load || (skid_valid && !issue));
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_tag <= skid_valid ? skid_tag : input_tag;
    end
    if (skid_load) begin
      skid_tag <= input_tag;
    end
  end

  rslv_icg u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  rslv_icg u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= skid_valid ? skid_data : sw_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= sw_data;
  end

  // write credits
  for (genvar b = 0; b < 4; b++) begin : g_credit
    logic taken;
    assign taken = issue && head_tag.bank == 2'(b);
    always_ff @(posedge clk) begin
      if (reset) begin
        credit[b] <= 3'(CREDITS);
      end else if (taken != wr_credit[b]) begin
        credit[b] <= taken ? credit[b] - 3'd1 : credit[b] + 3'd1;
      end
    end
  end

  // issue register on the shared write bus
  always_ff @(posedge clk) begin
    if (reset) begin
      wr_valid <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        wr_valid[b] <= issue && head_tag.bank == 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      wr_quad <= head_tag.quad;
      wr_mask <= head_tag.mask;
      wr_epoch <= head_tag.epoch;
    end
  end

  rslv_icg u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    wr_data <= head_data;
  end

  // acceptance events
  always_ff @(posedge clk) begin
    if (reset) begin
      write_accepted <= 1'b0;
      late_write <= 1'b0;
    end else begin
      write_accepted <= accept;
      late_write <= accept && late;
    end
  end

  always_ff @(posedge clk) begin
    write_accepted_epoch <= input_tag.epoch;
  end

endmodule
