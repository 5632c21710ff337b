// Transform point layout

module point_layout #(
  parameter BUTTERFLIES = 1
) (
  input  [3:0]             pass,
  input  [8:0]             step,
  output [1:0]             x_bank,
  output [6:0]             x_address,
  output [1:0]             y_bank,
  output [6:0]             y_address,
  output                   y_used,
  output                   half,
  output                   whole,
  output [7:0]             twiddle_address,
  output [BUTTERFLIES-1:0] rotate
);

  // Order the steps of a pass
  // With two butterflies, steps 2m and 2m+1 differ in the top free point bit,
  // so they need the same two twiddle words and the store is read once a step.
  wire [3:0] position = 4'd9 - pass;
  wire       last_pass = pass == 4'd9;
  wire [8:0] index;

  generate
    if (BUTTERFLIES == 1) begin : single
      assign index = step;
    end else begin : dual
      wire [7:0] order = last_pass ? step[7:0] : {step[0], step[7:1]};
      assign index = {order, 1'b0};
    end
  endgenerate

  // Insert a zero at the pair bit
  wire [9:0] point_x;
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin : spread
      if (bit_index == 0) begin : low
        assign point_x[0] = position != 4'd0 && index[0];
      end else if (bit_index == 9) begin : high
        assign point_x[9] = position != 4'd9 && index[8];
      end else begin : middle
        assign point_x[bit_index] = position > bit_index ? index[bit_index] :
                                    position == bit_index ? 1'b0 : index[bit_index-1];
      end
    end
  endgenerate

  // Find the partner word
  wire [9:0] distance = 10'd1 << position;
  wire [9:0] point_y;

  generate
    if (BUTTERFLIES == 1) begin : single_partner
      assign point_y = point_x | distance;
      assign y_used = !last_pass;
    end else begin : dual_partner
      assign point_y = last_pass ? (point_x | 10'd2) : (point_x | distance);
      assign y_used = 1'b1;
    end
  endgenerate

  // Map points to banks
  assign x_bank = {point_x[2] ^ point_x[9] ^ point_x[7] ^ point_x[5] ^ point_x[3],
                   point_x[1] ^ point_x[8] ^ point_x[6] ^ point_x[4]};
  assign y_bank = {point_y[2] ^ point_y[9] ^ point_y[7] ^ point_y[5] ^ point_y[3],
                   point_y[1] ^ point_y[8] ^ point_y[6] ^ point_y[4]};
  assign x_address = point_x[9:3];
  assign y_address = point_y[9:3];
  assign half = point_x[0];
  assign whole = last_pass;

  // Compute the twiddle index t = (p mod d) << pass
  wire [8:0] first_twiddle = index << pass;

  generate
    if (BUTTERFLIES == 1) begin : single_twiddle
      assign twiddle_address = first_twiddle[7:0];
      assign rotate = first_twiddle[8];
    end else begin : dual_twiddle
      wire [8:0] second_twiddle = {index[8:1], 1'b1} << pass;

      assign twiddle_address = step[0] ? second_twiddle[7:0] : first_twiddle[7:0];
      assign rotate = {second_twiddle[8], first_twiddle[8]};
    end
  endgenerate

endmodule
