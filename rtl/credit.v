// Receive-buffer credit counter on the ungated clk, with the credits of a claimed descriptor not yet accepted.
module credit (
  input  wire        clk,
  input  wire        reset_n,
  input  wire [7:0]  crd_count,
  input  wire [6:0]  credit_take,            // clamped
  input  wire        req_valid,              // clamped
  input  wire        req_ready,
  input  wire        clamps_open,
  output reg  [15:0] credit_count
);

  reg [6:0] credit_held;                     // credits of the descriptor waiting at req
  reg [7:0] credit_returned;                 // crd_count of the cycle before

  // credit_take is high in the first cycle that req_valid offers the claimed descriptor, so an acceptance in that
  // cycle is of the same descriptor.
  wire accepted = req_valid && req_ready;
  wire [6:0] credit_back = clamps_open ? 7'd0 : credit_held;

  // crd_count arrives late from the south pins, so it is registered before the adder and its credits are counted
  // one cycle later.
  always @(posedge clk) begin
    if (!reset_n) begin
      credit_count <= 16'd0;
      credit_held <= 7'd0;
      credit_returned <= 8'd0;
    end else begin
      credit_returned <= crd_count;
      credit_count <= credit_count + {8'd0, credit_returned} + {9'd0, credit_back} - {9'd0, credit_take};
      if (!clamps_open || accepted) begin
        credit_held <= 7'd0;
      end else if (credit_take != 7'd0) begin
        credit_held <= credit_take;
      end
    end
  end

endmodule
