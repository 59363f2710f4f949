// Request queue with a registered head

module rslv_bank_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             bypass
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic             stored_valid;
  logic [WIDTH-1:0] stored_data;

  // present the entry register as the head while the queue is empty
  assign head_valid = stored_valid || push;
  assign head_data = stored_valid ? stored_data : push_data;

  // store every request in a ring of slots, also one that is granted at once
  logic [WIDTH-1:0]      slot [DEPTH];
  logic [DEPTH-1:0]      write_slot;
  logic [DEPTH-1:0]      read_slot;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_after_pop;
  logic [COUNT_BITS-1:0] count_in_place;

  assign count_in_place = count + COUNT_BITS'(push);
  assign count_after_pop = count_in_place - COUNT_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      count <= pop ? count_after_pop : count_in_place;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    always_ff @(posedge clk) begin
      if (push && write_slot[i]) begin
        slot[i] <= push_data;
      end
    end
  end

  // Prepare the next head both with and without a pop, so that the pop, which comes
  // late from the arbiter, only selects between the two.
  logic [WIDTH-1:0] second;
  logic [WIDTH-1:0] next_after_pop;
  logic [WIDTH-1:0] next_in_place;
  logic             valid_after_pop;
  logic             valid_in_place;

  always_comb begin
    second = '0;
    for (int i = 0; i < DEPTH; i++) begin
      second |= {WIDTH{read_slot[(i + DEPTH - 1) % DEPTH]}} & slot[i];
    end
  end

  assign valid_after_pop = (count > COUNT_BITS'(1)) || (push && stored_valid);
  assign next_after_pop = (count > COUNT_BITS'(1)) ? second : push_data;
  assign valid_in_place = stored_valid || push;
  assign next_in_place = stored_valid ? stored_data : push_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_valid <= 1'b0;
    end else begin
      stored_valid <= pop ? valid_after_pop : valid_in_place;
    end
  end

  always_ff @(posedge clk) begin
    stored_data <= pop ? next_after_pop : next_in_place;
  end

  // Give the wide data select of the write queue its own copy of the flag, so that
  // its load stays off the hazard check.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass <= 1'b1;
    end else begin
      bypass <= pop ? !valid_after_pop : !valid_in_place;
    end
  end

  // Arm the checks once the reset has been seen low. The flag starts clear even from a
  // random start and drives nothing else, so synthesis drops it.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_applied <= 1'b1;
    end
  end

  // check the credit protocol
  always_ff @(posedge clk) begin
    if (rst_n && reset_applied) begin
      assert (!(push && count == COUNT_BITS'(DEPTH) && !pop))
        else $error("queue overflow: push with all %0d entries taken", DEPTH);
      assert (!(pop && !head_valid))
        else $error("queue underflow: pop of an empty queue");
      assert (stored_valid == (count != '0) && bypass == !stored_valid)
        else $error("queue head and count disagree");
    end
  end

endmodule
