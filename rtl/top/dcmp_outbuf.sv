// Two-entry output buffer for a valid/ready port
// The output register loads when the port is ready or empty, so only one gate
// sits between the ready pin and the load of every data flop. A second entry
// catches the beat that was already on its way, which lets the upstream stage
// decide from flops alone (space) and still send one beat per cycle.
module dcmp_outbuf #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             space,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             load;
  logic             take_skid;
  logic             take_in;
  logic             hold;
  logic             skid_take;
  logic             skid_hold;

  assign space = !(out_valid && skid_valid);
  assign load = !out_valid || out_ready;

  // The reset is folded into the selects, so each data bit is one AND-OR gate.
  assign take_skid = rst_n && load && skid_valid;
  assign take_in = rst_n && load && !skid_valid;
  assign hold = rst_n && !load;
  assign skid_take = rst_n && in_valid;
  assign skid_hold = rst_n && !in_valid;

  always_ff @(posedge clk) begin
    out_data <= ({WIDTH{take_skid}} & skid_data) | ({WIDTH{take_in}} & in_data) | ({WIDTH{hold}} & out_data);
    skid_data <= ({WIDTH{skid_take}} & in_data) | ({WIDTH{skid_hold}} & skid_data);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (load) begin
        out_valid <= skid_valid || in_valid;
      end
      skid_valid <= in_valid ? (skid_valid || !load) : (skid_valid && !load);
    end
  end

endmodule
