`timescale 1ns/1ps

package inside_watch_pkg;
  int lone_gate_cells = 0;
  int output_gate_watches = 0;
  int output_gate_edges = 0;
  int output_gate_judged = 0;
  int credit_watches = 0;
  int credit_judged = 0;
  int lowest_credit = 7;
  int violations = 0;

  // the verdict line goes out before the bench's $error, which stops the simulator
  function automatic void violation(input string text);
    violations++;
    $display("INSIDE-WATCH FAIL %s: %s", fdg_tb.test_name, text);
  endfunction
endpackage

// output gate of the lone tile, closed while its output stage is idle
module fdg_gate_watch (
  input logic CLK,
  input logic ENA,
  input logic GCLK
);
  /*verilator tracing_off*/

  string path;
  bit    lone_output;
  int    pulses;

  // The gate is open for a sample turn and three cycles after it. With the turn taken at
  // edge E, its enable rises after edge E and falls after edge E + 2*LINES + 3.
  function automatic bit output_gate_due(input longint cycle);
    for (int i = 0; i < 2; i++) begin
      if (cycle >= fdg_tb.tile_turn_edge[i] && cycle <= fdg_tb.tile_turn_edge[i] + 2 * fdg_pkg::LINES + 2) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    path = $sformatf("%m");
    lone_output = path == "fdg_tb.tile.u_output_gate.u_cell.u_gate_watch";
    if (path.substr(0, 11) == "fdg_tb.tile.") inside_watch_pkg::lone_gate_cells++;
    if (lone_output) inside_watch_pkg::output_gate_watches++;
    pulses = 0;
  end

  always @(posedge GCLK) pulses++;

  // a gated edge was enabled in the low phase before it, so it is judged one cycle back
  always @(negedge CLK) begin
    if (lone_output && fdg_tb.tile_rst_n && fdg_tb.outputs_settled) begin
      inside_watch_pkg::output_gate_judged++;
      inside_watch_pkg::output_gate_edges += pulses;
      if (ENA !== 1'b0 && !output_gate_due(fdg_tb.core_cycle)) begin
        inside_watch_pkg::violation($sformatf("lone tile output gate enabled at core cycle %0d with no sample turn since %0d",
                                              fdg_tb.core_cycle, fdg_tb.core_cycle - 2 * fdg_pkg::LINES - 2));
        fdg_tb.fail("lone tile output gate enabled outside a sample turn");
      end
      if (pulses != 0 && !output_gate_due(fdg_tb.core_cycle - 1)) begin
        inside_watch_pkg::violation($sformatf("lone tile output clock pulsed at edge %0d with the output stage idle",
                                              fdg_tb.core_cycle));
        fdg_tb.fail("lone tile output clock pulsed with the output stage idle");
      end
    end
    pulses = 0;
  end

endmodule

bind ICGx1_ASAP7_75t_L fdg_gate_watch u_gate_watch (
  .CLK  (CLK),
  .ENA  (ENA),
  .GCLK (GCLK)
);

// dispatcher credits, never above the four entries of an engine FIFO
module fdg_credit_watch (
  input logic       clk,
  input logic       reset_n,
  input logic [2:0] credit [64]
);
  /*verilator tracing_off*/

  initial inside_watch_pkg::credit_watches++;

  always @(posedge clk) begin
    if (reset_n && fdg_tb.outputs_settled) begin
      inside_watch_pkg::credit_judged++;
      for (int engine = 0; engine < 64; engine++) begin
        if (int'(credit[engine]) < inside_watch_pkg::lowest_credit) inside_watch_pkg::lowest_credit = int'(credit[engine]);
        if (credit[engine] > 3'd4) begin
          inside_watch_pkg::violation($sformatf("engine %0d holds %0d credits at core cycle %0d", engine,
                                                credit[engine], fdg_tb.core_cycle));
          fdg_tb.fail("dispatcher credit above 4");
        end
      end
    end
  end

endmodule

bind fdg_dispatcher fdg_credit_watch u_credit_watch (
  .clk     (clk),
  .reset_n (reset_n),
  .credit  (credit)
);

// end-of-run verdict
module inside_watch_verdict;
  import inside_watch_pkg::*;

  final begin
    string problem;
    problem = "";
    if (output_gate_watches != 1) begin
      problem = $sformatf("%0d watches on the lone tile's output gate among %0d gate cells", output_gate_watches,
                          lone_gate_cells);
    end else if (credit_watches != 1) begin
      problem = $sformatf("%0d dispatcher credit watches", credit_watches);
    end else if (!(fdg_tb.core_done && fdg_tb.host_done)) begin
      problem = $sformatf("run stopped at core cycle %0d before the end of its scripts", fdg_tb.core_cycle);
    end else if (output_gate_judged == 0 || credit_judged == 0) begin
      problem = "no cycle judged";
    end else if (violations != 0) begin
      problem = $sformatf("%0d violations", violations);
    end
    $display("INSIDE-WATCH %s %s: output gate %0d of %0d lone tile gates, %0d gated edges in %0d cycles, %0d credit watch, lowest credit %0d in %0d cycles%s",
             problem == "" ? "PASS" : "FAIL", fdg_tb.test_name, output_gate_watches, lone_gate_cells,
             output_gate_edges, output_gate_judged, credit_watches, lowest_credit, credit_judged,
             problem == "" ? "" : {", ", problem});
  end

endmodule

bind fdg_tb inside_watch_verdict u_inside_watch ();
