// Completion checker: completions in request order, against the model
`timescale 1ns/1ps

module dcmp_tb_cpl_checker
  import dcmp_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cpl_valid,
  output logic        cpl_ready,
  input  logic [63:0] cpl_data
);

  logic        held_valid = 0;
  logic [63:0] held_data = '0;
  int          next_request = 0;
  int          low_edges = 0;
  bit          reset_acted = 0;

  initial begin
    cpl_ready = 0;
  end

  function automatic void check(logic [63:0] data);
    logic [63:0] want;
    logic [63:0] mask;
    while (next_request < requests_accepted && request_discarded[next_request]) begin
      next_request++;
    end
    if (next_request >= requests_accepted) begin
      fail($sformatf("completion %016h with no request outstanding", data));
      return;
    end
    want = request_table[next_request][63:0];
    mask = request_table[next_request][127:64];
    if ((data & mask) != (want & mask)) begin
      fail($sformatf("completion of request %0d is %016h, expected %016h under mask %016h",
                     next_request, data, want, mask));
    end
    request_completed[next_request] = 1;
    next_request++;
    completions++;
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      low_edges++;
      reset_acted = reset_acted || low_edges >= 2;
      cpl_ready <= 0;
      held_valid = 0;
      while (next_request < requests_accepted
             && (request_completed[next_request] || request_discarded[next_request])) begin
        next_request++;
      end
    end else begin
      bit ready;
      low_edges = 0;
      if (reset_acted && held_valid && (!cpl_valid || cpl_data != held_data)) begin
        fail("completion changed before it was taken");
      end
      ready = percent(cpl_ready_pct);
      cpl_ready <= ready;
      if (cpl_valid && ready) begin
        check(cpl_data);
        held_valid = 0;
      end else begin
        held_valid = cpl_valid;
        held_data = cpl_data;
      end
    end
  end

endmodule
