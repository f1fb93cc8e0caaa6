// Retire of the window head
// The head retires in the cycle its registered ready bit is seen, so the
// decision is one mux deep. The event to the request table is registered.
module dcmp_retire (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [4:0]       head,
  input  logic [5:0]       occupancy,
  input  logic [31:0]      entry_ready,
  input  logic [31:0][2:0] entry_status,
  input  logic [31:0][2:0] entry_slot,

  output logic             retire,

  output logic             event_valid,
  output logic [2:0]       event_slot,
  output logic [2:0]       event_status
);

  assign retire = occupancy != '0 && entry_ready[head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= retire;
    end
  end

  always_ff @(posedge clk) begin
    event_slot <= entry_slot[head];
    event_status <= entry_status[head];
  end

endmodule
