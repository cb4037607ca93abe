module stream_in #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reset_n,
  input  logic             level_start,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic [23:0]      limit,
  output logic [23:0]      accepted,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             pop;
  logic             out_valid_next;
  logic             skid_valid_next;
  logic             below_limit;
  logic             next_below_limit;
  (* keep *)
  logic             ready_next;

  assign take = in_valid & in_ready;
  assign pop = out_valid & out_ready;

  // occupancy
  assign out_valid_next = skid_valid | (out_valid & ~pop) | take;
  assign skid_valid_next = (skid_valid | (take & out_valid)) & ~pop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      accepted <= '0;
    end else begin
      out_valid <= out_valid_next;
      skid_valid <= skid_valid_next;
      accepted <= level_start ? 24'd0 : accepted + {23'd0, take};
    end
  end

  // both limit compares are made ahead of the late input valid
  assign below_limit = accepted < limit;
  assign next_below_limit = accepted + 24'd1 < limit;

  // the limit of the previous level still applies on the start cycle, so ready is held low there
  assign ready_next = reset_n & ~level_start & ~skid_valid_next & (take ? next_below_limit : below_limit);

  // The pin arrives late from the south edge, so it is ANDed in last. The keep
  // on ready_next holds the rest of the cone together through synthesis.
  always_ff @(posedge clk)
    in_ready <= rst_n & ready_next;

  // data
  always_ff @(posedge clk) begin
    if (pop && skid_valid) begin
      out_data <= skid_data;
    end else if (take && (pop || !out_valid)) begin
      out_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (take && out_valid && !pop) begin
      skid_data <= in_data;
    end
  end

endmodule
