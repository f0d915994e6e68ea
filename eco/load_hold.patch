The load-hold ECO's change to the frozen RTL, reference model, case generator and testbench,
applied by make load-hold-sources to a copy in build/load_hold/src (written with git diff).

diff --git a/model/fdg_model.py b/model/fdg_model.py
index 3a72df7..44c2f76 100644
--- a/model/fdg_model.py
+++ b/model/fdg_model.py
@@ -168,6 +168,7 @@ class Chip:
         self.last_decode_stalled = False
         self.complete = False
         self.counting = False
+        self.count_end = -1000
         self.counts = [0] * ENGINES
         self.turn_kind = None
         self.turns = deque()
@@ -225,6 +226,7 @@ class Chip:
                 self.counts[e] -= 1
         if self.counting and not any(self.counts):
             self.counting = False
+            self.count_end = t
             self.complete = True
             self.note(t, "load complete")
 
@@ -352,7 +354,7 @@ class Chip:
             if record.kind in (SEGMENT, ORIGIN):
                 queue = self.row_queue[record.row]
                 room = len(queue) < ROW_QUEUE_DEPTH
-                if room:
+                if room and not self.load_hold(t):
                     queue.append((t, record))
                     self.finish_decode(t)
             elif record.opcode == OP_LOAD_END:
@@ -363,6 +365,7 @@ class Chip:
                         self.counting = True
                     else:
                         self.complete = True
+                        self.count_end = t
                     self.note(t, "load end taken")
                     self.finish_decode(t)
 
@@ -389,12 +392,20 @@ class Chip:
                     # a push into a row queue at the same edge needs room now
                     if record.kind in (SEGMENT, ORIGIN):
                         queue = self.row_queue[record.row]
-                        if len(queue) < ROW_QUEUE_DEPTH:
+                        if len(queue) < ROW_QUEUE_DEPTH and not self.load_hold(t):
                             queue.append((t, record))
                             self.decode = None
                             self.last_decode_exit = t
                             self.last_decode_stalled = False
 
+    # Records behind a counting load end wait at the decode stage until the load is complete and
+    # the last load turn issued before that has ended. The dispatcher's counting flag falls one
+    # edge after the counts reach zero here.
+    def load_hold(self, t):
+        if self.counting or t <= self.count_end + 1:
+            return True
+        return self.complete and self.turn_kind == "load" and self.turn_end > t
+
     def finish_decode(self, t):
         self.decode = None
         self.last_decode_exit = t
diff --git a/model/make_cases.py b/model/make_cases.py
index a3c0742..d35da69 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -788,6 +788,94 @@ def make_transmits(lines):
     return case
 
 
+def make_loadhold(lines):
+    rng = random.Random(9)
+    case = Case("loadhold", lines)
+    marks = Markers(case)
+    load_end = fm.control(fm.OP_LOAD_END)
+    last = lines - 1
+
+    # channel 0 on the last line, with the next transmit's channel 64 on line 0 right behind it
+    case.send_all(tagged([fm.origin(0, last, 0x10000000), fm.segment(0, last, 64, 0x100, 0), load_end,
+                          fm.segment(0, last, 0, 0, 0),
+                          fm.origin(64, 0, 0x20000000), fm.segment(64, 0, 64, 0x200, 0), load_end,
+                          fm.segment(64, 0, 0, 0, 0)]))
+    case.wait_ready()
+    case.check()
+    case.strobes(64)
+    case.wait_ready()
+    case.check()
+    case.strobes(64)
+    case.wait(100)
+    case.check()
+
+    # small loads on one row, each with a load of five lines on the other row right behind it.
+    # The second load leans to the last slots, which a load turn still running visits last.
+    def pick(row, count, late):
+        chosen = set()
+        while len(chosen) < count:
+            line = rng.choice([last, last - 1, rng.randrange(lines)]) if late else rng.randrange(lines)
+            chosen.add((64 * row + rng.randrange(64), line))
+        return chosen
+
+    for first_row in (0, 1, 0, 1):
+        for count in range(5, 10):
+            first = pick(first_row, count, False)
+            second = pick(1 - first_row, 5, True)
+            records = []
+            for chosen in (first, second):
+                load, ends = transmit(rng, lines, range(fm.CHANNELS), 0, lambda c, l: 64, lambda c, l, s: 0,
+                                      end_lines=True, keep=lambda c, l: (c, l) in chosen)
+                records += load + ends
+            marks.core_to_host()
+            case.send_all(records)
+            case.wait_ready()
+            case.check()
+            case.strobes(64)
+            case.wait_ready()
+            case.check()
+            case.strobes(64)
+            case.wait(100)
+            case.check()
+
+    # one stream on slot 0, with the next transmit's origin on slot 14 to 17 right behind its load end.
+    # The origin reaches its fifo while the last load turn of the load has yet to visit its slot. A turn
+    # that took it would leave the next load one turn shorter, and ready would rise 83 cycles into the
+    # window below instead of 101.
+    late = [(0, 65, last), (0, 3, last), (64, 66, last), (64, 2, last),
+            (0, 67, last - 1), (64, 5, last - 1), (0, 68, last - 1), (64, 6, last - 1)]
+    for lead, channel, line in late:
+        records = [fm.origin(lead, 0, random_curve(rng)), fm.segment(lead, 0, 64, *random_differences(rng)),
+                   load_end, fm.origin(channel, line, random_curve(rng)), fm.segment(lead, 0, 0, 0, 0),
+                   fm.segment(channel, line, 64, *random_differences(rng)), load_end,
+                   fm.segment(channel, line, 0, 0, 0)]
+        marks.core_to_host()
+        case.send_all(tagged(records))
+        case.wait_ready()
+        case.check()
+        case.strobes(64)
+        case.core_op("ready_low_on")
+        case.wait(92)
+        case.check()
+        case.core_op("ready_low_off")
+        case.wait_ready()
+        case.check()
+        case.strobes(64)
+        case.wait(100)
+        case.check()
+    case.finish()
+    return case
+
+
+# the first transmit leaves channel 64 silent, and the second starts it from its own origin
+def build_loadhold(lines):
+    case = make_loadhold(lines)
+    words = fm.Bench(lines, case.core, case.fabric).run().chip.words
+    if any(words[k][64][0] is not None for k in range(64)) or words[64][64][0] != 0x04000:
+        raise RuntimeError("loadhold: channel 64 does not wait for its own transmit")
+    return case
+
+
 def make_shortseg(lines, strobes, quiet_until=None):
     rng = random.Random(7)
     case = Case("shortseg", lines)
@@ -1107,6 +1195,7 @@ def main():
         "transmits": lambda: make_transmits(lines),
         "resets": lambda: make_resets(lines),
         "shortseg": lambda: build_shortseg(lines),
+        "loadhold": lambda: build_loadhold(lines),
     }
     for name, build in builders.items():
         if selected and name not in selected:
diff --git a/rtl/fdg_dispatcher.sv b/rtl/fdg_dispatcher.sv
index 06980d3..7c5e572 100644
--- a/rtl/fdg_dispatcher.sv
+++ b/rtl/fdg_dispatcher.sv
@@ -6,6 +6,7 @@ module fdg_dispatcher
   input  logic        flush,
   input  logic        restore,
   input  logic        load_clear,
+  input  logic        load_turn_busy,
 
   input  logic        decode_valid,
   input  logic [63:0] decode_record,
@@ -45,6 +46,7 @@ module fdg_dispatcher
   logic                   is_drop;
   logic                   load_end_ready;
   logic                   load_end_go;
+  logic                   load_hold;
   logic                   push_a;
   logic                   push_b;
 
@@ -90,8 +92,12 @@ module fdg_dispatcher
   assign load_end_ready = queue_a_count == '0 && queue_b_count == '0 && !load_complete && !load_counting;
   assign load_end_go = decode_valid && is_load_end && load_end_ready;
 
-  assign push_a = decode_valid && record_good && !row_b && queue_a_count != QUEUE_BITS'(QUEUE_DEPTH);
-  assign push_b = decode_valid && record_good && row_b && queue_b_count != QUEUE_BITS'(QUEUE_DEPTH);
+  // records behind a counting load end wait here until the load is complete and its
+  // last load turn has passed, since a load turn takes whatever heads an engine fifo.
+  assign load_hold = load_counting || (load_complete && load_turn_busy);
+
+  assign push_a = decode_valid && record_good && !row_b && !load_hold && queue_a_count != QUEUE_BITS'(QUEUE_DEPTH);
+  assign push_b = decode_valid && record_good && row_b && !load_hold && queue_b_count != QUEUE_BITS'(QUEUE_DEPTH);
 
   assign drop_event = decode_valid && is_drop;
   assign clear_event = decode_valid && is_clear;
diff --git a/rtl/fdg_sequencer.sv b/rtl/fdg_sequencer.sv
index fc19780..d88c563 100644
--- a/rtl/fdg_sequencer.sv
+++ b/rtl/fdg_sequencer.sv
@@ -11,6 +11,7 @@ module fdg_sequencer
   output logic            load_clear,
 
   input  logic            load_complete,
+  output logic            load_turn_busy,
   input  logic            credit_low,
   input  logic            drop_event,
   input  logic            clear_event,
@@ -69,7 +70,6 @@ module fdg_sequencer
   logic                   stop_issue;
   logic                   turn_issue;
   logic [1:0]             issue_kind;
-  logic                   load_turn_busy;
 
   // input registers
   always_ff @(posedge clk) begin
diff --git a/rtl/fdg_top.sv b/rtl/fdg_top.sv
index a52b770..f90e594 100644
--- a/rtl/fdg_top.sv
+++ b/rtl/fdg_top.sv
@@ -51,6 +51,7 @@ module fdg_top
   logic                     drop_event;
   logic                     clear_event;
   logic                     load_complete;
+  logic                     load_turn_busy;
   logic                     credit_low;
 
   logic [7:0]               relay_start;
@@ -115,6 +116,7 @@ module fdg_top
     .flush         (stop_take),
     .restore       (restore),
     .load_clear    (load_clear),
+    .load_turn_busy (load_turn_busy),
     .decode_valid  (buffer_valid),
     .decode_record (buffer_record),
     .decode_take   (buffer_take),
@@ -139,6 +141,7 @@ module fdg_top
     .restore         (restore),
     .load_clear      (load_clear),
     .load_complete   (load_complete),
+    .load_turn_busy  (load_turn_busy),
     .credit_low      (credit_low),
     .drop_event      (drop_event),
     .clear_event     (clear_event),
diff --git a/tb/fdg_tb.sv b/tb/fdg_tb.sv
index c49db4c..e4c01f7 100644
--- a/tb/fdg_tb.sv
+++ b/tb/fdg_tb.sv
@@ -254,7 +254,8 @@ module fdg_tb;
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
-    prefix = {"tests/cases/", test_name};
+    // the load-hold ECO's cases, generated in its copy of the sources
+    prefix = {"build/load_hold/src/tests/cases/", test_name};
     $readmemh({prefix, "_core.hex"}, core_script);
     $readmemh({prefix, "_fabric.hex"}, host_script);
     $readmemh({prefix, "_words.hex"}, expected_words);
