// Output register's next value: the queue's head word when the register loads, else its own value
// Kept as a cell group of its own, so that the late load select stays the last gate before every
// register instead of being merged into the queue's read multiplexer.
(* dont_touch *)
module dentil_output_select #(
  parameter int WIDTH = 65
) (
  input  logic             load,
  input  logic [WIDTH-1:0] next_value,
  input  logic [WIDTH-1:0] current_value,
  output logic [WIDTH-1:0] selected
);

  assign selected = load ? next_value : current_value;

endmodule
