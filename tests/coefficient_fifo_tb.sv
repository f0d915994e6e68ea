`timescale 1ns/1ps

module coefficient_fifo_tb;

  import fdg_pkg::*;

  localparam int DEPTH = 4;
  localparam int CYCLES = 20000;

  typedef struct packed {
    logic                 origin;
    logic [SLOT_BITS-1:0] slot;
    logic                 line_end;
    logic [50:0]          payload;
  } record_t;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 write_enable = 1'b0;
  logic                 write_origin = 1'b0;
  logic [SLOT_BITS-1:0] write_slot = '0;
  logic                 write_line_end = 1'b0;
  logic [50:0]          write_payload = '0;
  logic [SLOT_BITS-1:0] next_visit_slot = '0;
  logic                 pop = 1'b0;
  logic                 flush = 1'b0;
  logic                 head_named;
  logic                 head_origin;
  logic                 head_line_end;
  logic [50:0]          head_payload;

  always #0.4 clk = ~clk;

  fdg_coefficient_fifo dut (.*);

  // reference queue, of plain vectors since Icarus takes no queue of structs
  logic [$bits(record_t)-1:0] queue[$];
  logic [SLOT_BITS-1:0] visit_slot = '0;

  integer seed = 1;
  int cycle = 0;
  int compares = 0;
  int writes = 0;
  int pops = 0;
  int flushes = 0;
  int full_cycles = 0;
  int named_cycles = 0;
  int write_pop_cycles = 0;
  string mismatch = "";

  function automatic int pick(int range);
    return $unsigned($random(seed)) % range;
  endfunction

  function automatic logic [SLOT_BITS-1:0] random_slot();
    return SLOT_BITS'(pick(SLOTS));
  endfunction

  // the slot visited in a cycle is presented on next_visit_slot one cycle earlier
  function automatic logic expected_named();
    record_t head;

    if (queue.size() == 0) begin
      return 1'b0;
    end
    head = queue[0];
    return head.slot == visit_slot;
  endfunction

  task automatic compare(input string name, input logic [50:0] actual, input logic [50:0] expected);
    if (actual !== expected && mismatch == "") begin
      $sformat(mismatch, "cycle %0d %s 0x%0h, expected 0x%0h, %0d entries", cycle, name, actual,
               expected, queue.size());
    end
  endtask

  // the edge just taken, applied to the model
  task automatic apply_edge();
    record_t incoming;

    if (flush) begin
      queue.delete();
    end else if (pop) begin
      void'(queue.pop_front());
    end
    if (write_enable) begin
      incoming.origin = write_origin;
      incoming.slot = write_slot;
      incoming.line_end = write_line_end;
      incoming.payload = write_payload;
      queue.push_back(incoming);
    end
    visit_slot = next_visit_slot;
  endtask

  // the engine never writes into a full FIFO, as the dispatcher holds one credit per entry,
  // and pops only a named head. A stop turn (flush) sees neither writes nor pops, since the
  // stop sequence lets the chains drain before it.
  task automatic drive_next();
    int size;
    int choice;
    record_t queued;

    size = queue.size();

    if (flush ? pick(3) != 0 : pick(40) == 0) begin
      flush = 1'b1;
      write_enable = 1'b0;
      pop = 1'b0;
    end else begin
      flush = 1'b0;
      write_enable = size < DEPTH && pick(100) < 55;
      pop = expected_named() && pick(100) < 70;
    end

    // write fields change every cycle, so an entry not written must ignore them
    write_origin = pick(2);
    write_slot = random_slot();
    write_line_end = pick(2);
    write_payload = {$random(seed), $random(seed)};

    // aim the visit at a queued or incoming record often enough to name heads
    choice = pick(100);
    if (choice < 15) begin
      next_visit_slot = '0;
    end else if (choice < 50 || size == 0) begin
      next_visit_slot = write_enable && choice < 35 ? write_slot : random_slot();
    end else begin
      queued = queue[choice < 80 ? 0 : pick(size)];
      next_visit_slot = queued.slot;
    end

    writes += write_enable;
    pops += pop;
    flushes += flush;
    write_pop_cycles += write_enable && pop;
  endtask

  initial begin
    record_t head;

    if ($value$plusargs("seed=%d", seed)) begin
      $display("fifo: seed %0d", seed);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // compare at the falling edge, then drive the next cycle
    while (cycle < CYCLES && mismatch == "") begin
      @(negedge clk);
      cycle++;
      apply_edge();

      compare("head_named", 51'(head_named), 51'(expected_named()));
      if (queue.size() > 0) begin
        head = queue[0];
        compare("head_origin", 51'(head_origin), 51'(head.origin));
        compare("head_line_end", 51'(head_line_end), 51'(head.line_end));
        compare("head_payload", head_payload, head.payload);
        compares++;
      end
      full_cycles += queue.size() == DEPTH;
      named_cycles += expected_named();

      drive_next();
    end

    $display("fifo: %0d cycles, %0d writes, %0d pops, %0d with a write, %0d flush cycles, %0d full, %0d named",
             cycle, writes, pops, write_pop_cycles, flushes, full_cycles, named_cycles);
    if (mismatch != "") begin
      $display("fifo: FAIL %s, after %0d compares", mismatch, compares);
    end else if (pops == 0 || write_pop_cycles == 0 || flushes == 0 || full_cycles == 0 || named_cycles == 0) begin
      $display("fifo: FAIL traffic missed pops, full, flush or named cycles");
    end else begin
      $display("fifo: PASS %0d compares", compares);
    end
    $finish;
  end

endmodule
