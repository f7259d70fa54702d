diff -ruN a/model/jyc_model.py b/model/jyc_model.py
--- a/model/jyc_model.py
+++ b/model/jyc_model.py
@@ -19,7 +19,7 @@
 RELEASE_LINES = 8
 MAX_LINE_LENGTH = 1024
 IDLE_CYCLES = 4096
-VERSION = 2
+VERSION = 3
 
 TAG_BLANK = 0
 TAG_BURST = 1
@@ -60,6 +60,13 @@
 CUT_MARGIN = 2000
 CUT_EXTRA_RECORDS = 256
 
+# STATUS bit 0 (reference valid) rises somewhere in the third field of a restart, as the block's
+# work moves on to it. The model takes it as certain from REFERENCE_MARGIN cycles after the third
+# field's first record leaves on Y/C out, when the second field has left entirely. A port reset or
+# an idle stop between the third field's mark and that time may or may not set REF_LOST, so it is
+# refused.
+REFERENCE_MARGIN = 2000
+
 # A port that is not up within PORT_WAIT_CYCLES of the rise of rst_n counts as down. The
 # specification's wait is a few tens of cycles at most, and the model takes 64 as its bound. A
 # field mark or a packet inside it may or may not be taken, and a port that comes up inside it is
@@ -75,6 +82,11 @@
 FLAG_PORT_DOWN = 0x04
 FLAG_MALFORMED = 0x08
 FLAG_FIELD = 0x10
+FLAG_REF_LOST = 0x20
+FLAGS_ALL = 0x3F
+
+# UNDERRUN and OVERRUN, which the model cannot time
+FLAGS_UNTIMED = FLAG_UNDERRUN | FLAG_OVERRUN
 
 REG_CTRL = (0, 0)
 REG_CAPABILITY = (0, 1)
@@ -417,6 +429,8 @@
     value: int
     dont_care: bool
     answered: bool = False
+    # The bits that a don't-care read still gives exactly
+    known: int = 0xFFFF
 
 
 @dataclass
@@ -427,6 +441,7 @@
     dont_care: np.ndarray
     split_free: np.ndarray
     source: np.ndarray
+    known: np.ndarray
     fields: list
     processed: list
     reads: list
@@ -455,8 +470,20 @@
         self.awaiting_output = deque()
         self.abort_time = None
         self.abort_reason = None
+        self.reference_at_abort = None
         self.times = []
 
+    def reference(self, time):
+        """True or False where the reference is surely valid or invalid at `time`, else None."""
+        if len(self.fields) < 3:
+            return False
+        if self.release_start is None:
+            return None
+        released = self.release_start + self.fields[2].first - self.start
+        if released >= len(self.times) or time - self.times[released] < REFERENCE_MARGIN:
+            return None
+        return True
+
 
 class RegisterFile:
     def __init__(self, lanes, model):
@@ -493,7 +520,12 @@
         if address in REGISTER_MASK:
             self.values[address] = value & REGISTER_MASK[address]
         elif address == REG_FLAGS:
-            self.flags &= ~value & 0x1F
+            self.flags &= ~value & FLAGS_ALL
+
+    @staticmethod
+    def known_bits(address):
+        """Bits that a don't-care read of `address` still gives exactly."""
+        return 0xFFFF & ~FLAGS_UNTIMED if address == REG_FLAGS else 0
 
     def read(self, address, time):
         """Value and don't-care of a read whose header is accepted at `time`."""
@@ -554,6 +586,7 @@
         self.reads = []
         self.substitute = {}
         self.dont_care = set()
+        self.known = {}
         self.packet_run = []
         # UNDERRUN and OVERRUN stay clear under normal memory timing. After back-pressure or a
         # port reset an underrun may have happened, so FLAGS reads become don't care.
@@ -752,6 +785,13 @@
         epoch = self.epoch
         if epoch is None:
             return
+        # A port reset or an idle stop drops a valid reference while rst_n is high
+        epoch.reference_at_abort = epoch.reference(time)
+        if reason in ("port", "idle"):
+            if epoch.reference_at_abort is None:
+                raise ValueError(f"{reason} restart at cycle {time}, while the reference may be turning valid")
+            if epoch.reference_at_abort:
+                self.registers.flags |= FLAG_REF_LOST
         # A row that the cut line may complete counts as started, so reads around it become don't care.
         self._finish_line(epoch, time)
         epoch.fields[-1].active_ended = True
@@ -810,7 +850,8 @@
             return
         address = ((header >> 6) & 3, (header >> 2) & 15)
         value, dont_care = self.registers.read(address, now)
-        self.reads.append(RegisterRead(i, address[0], address[1], value, dont_care))
+        known = self.registers.known_bits(address) if dont_care else 0xFFFF
+        self.reads.append(RegisterRead(i, address[0], address[1], value, dont_care, known=known))
 
     def _packet(self, run):
         (_, header), (first, high), (second, low) = run
@@ -821,7 +862,10 @@
             self.substitute[first] = read.value >> 8
             self.substitute[second] = read.value & 0xFF
             if read.dont_care:
-                self.dont_care.update((first, second))
+                for index, known in ((first, read.known >> 8), (second, read.known & 0xFF)):
+                    if known != 0xFF:
+                        self.dont_care.add(index)
+                        self.known[index] = known
             return
         if operation != 2 or header & 3 or high >> 8 or low >> 8:
             self.registers.flags |= FLAG_MALFORMED
@@ -943,6 +987,9 @@
         split_free = np.zeros(n, dtype=bool)
         if self.dont_care:
             dont_care[list(self.dont_care)] = True
+        known = np.zeros(n, dtype=np.int64)
+        for index, bits in self.known.items():
+            known[index] = bits
 
         processed = []
         for epoch in self.epochs:
@@ -992,7 +1039,8 @@
         tag = stimulus.tag.astype(np.int64) | (stimulus.line.astype(np.int64) << 2) \
             | (stimulus.field.astype(np.int64) << 3)
         return RunResult(y=y[source], c=c[source], tag=tag[source], dont_care=dont_care[source],
-                         split_free=split_free[source], source=source, fields=list(fields.values()), processed=processed,
+                         split_free=split_free[source], source=source, known=known[source],
+                         fields=list(fields.values()), processed=processed,
                          reads=self.reads, accepted=self.record_epoch >= 0, time=self.time)
 
     def _cut_by_event(self, epoch, result, info):
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -487,30 +487,47 @@
     return builder, {"motion": (2, 1), "still": REGISTER_STILL}
 
 
+# FLAGS and CAPABILITY as soon as a restart field lets packets in, in its first line
+FIRST_READS = {0: [(PACKET_START, run_of(read(jm.REG_FLAGS), read(jm.REG_CAPABILITY)))]}
+
+# A field of eight blank lines and two active ones, made into two fields of three blank lines each,
+# takes the same time and brings the third field of a restart, whose reference is valid.
+SPLIT_BLANK = 3
+
+
 def case_reset_core():
     builder = Builder()
     scene = natural_scene(41, ACTIVE_LINES)
     motion = (-4, 1)
     f0 = {2: [(PACKET_START, run_of(write(jm.REG_MEM_OUTSTANDING, 0x000F), write(jm.REG_SCRATCH, 0x4321),
                                     read(jm.REG_MEM_OUTSTANDING)))]}
-    builder.add_field(natural_field(scene, 0, motion, 41, lines=SHORT_LINES), packets=f0)
+    builder.add_field(natural_field(scene, 0, motion, 41, lines=SHORT_LINES), blank=SPLIT_BLANK, packets=f0)
+    builder.add_field(natural_field(scene, 1, motion, 41, lines=SHORT_LINES), blank=SPLIT_BLANK)
 
-    # The reset cuts field 1 in its third block row, while its first lines are going out.
-    builder.add_field(natural_field(scene, 1, motion, 41, lines=10))
-    builder.add_field(natural_field(scene, 2, motion, 41, lines=SHORT_LINES))
-    f3 = {2: [(PACKET_START, run_of(read(jm.REG_SCRATCH), read(jm.REG_MEM_OUTSTANDING), read(jm.REG_CTRL),
-                                    read(jm.REG_FLAGS), read(jm.REG_PERF_FIELDS)))]}
-    builder.add_field(natural_field(scene, 3, motion, 41), packets=f3)
-    builder.add_field(natural_field(scene, 4, motion, 41, lines=SHORT_LINES), trailing=BLANK_LINES)
-
-    # Each reset ends just before a field mark. Field 2's mark comes on the second edge after rst_n
-    # rises and is dropped, field 3's on the third and restarts the block. Both resets end before
-    # field 4's mark, which comes on the third edge as well and restarts the block again.
-    builder.event(jm.EVENT_BACKPRESSURE, builder.index(0, 9, 400))
-    builder.event(jm.EVENT_RESET_CORE, builder.index(2), jm.FIRST_ACCEPT_EDGE - 1)
-    builder.event(jm.EVENT_RESET_CORE, builder.index(3), jm.FIRST_ACCEPT_EDGE)
-    builder.event(jm.EVENT_NORMAL_MEMORY, builder.index(3, 3, 400))
-    builder.event(jm.EVENT_RESET_BOTH, builder.index(4), jm.FIRST_ACCEPT_EDGE)
+    # The reset cuts field 2 in its third block row, while its first lines are going out and its
+    # reference is valid.
+    builder.add_field(natural_field(scene, 2, motion, 41, lines=10))
+    builder.add_field(natural_field(scene, 3, motion, 41, lines=SHORT_LINES))
+
+    # The restart takes three fields in the time of one of eight active lines. The third runs on
+    # past its first output record, so that the reference is valid again when both resets come.
+    f4 = dict(FIRST_READS)
+    f4[1] = [(PACKET_START, run_of(read(jm.REG_SCRATCH), read(jm.REG_MEM_OUTSTANDING), read(jm.REG_CTRL),
+                                   read(jm.REG_FLAGS), read(jm.REG_PERF_FIELDS)))]
+    builder.add_field(natural_field(scene, 4, motion, 41, lines=SHORT_LINES), blank=2, packets=f4)
+    builder.add_field(natural_field(scene, 5, motion, 41, lines=SHORT_LINES), blank=1)
+    builder.add_field(natural_field(scene, 6, motion, 41, lines=SHORT_LINES), blank=1, trailing=6)
+    builder.add_field(natural_field(scene, 7, motion, 41, lines=SHORT_LINES), packets=FIRST_READS,
+                      trailing=BLANK_LINES)
+
+    # Each reset ends just before a field mark. Field 3's mark comes on the second edge after rst_n
+    # rises and is dropped, field 4's on the third and restarts the block. Both resets end before
+    # field 7's mark, which comes on the third edge as well and restarts the block again.
+    builder.event(jm.EVENT_BACKPRESSURE, builder.index(1, 4, 400))
+    builder.event(jm.EVENT_RESET_CORE, builder.index(3), jm.FIRST_ACCEPT_EDGE - 1)
+    builder.event(jm.EVENT_RESET_CORE, builder.index(4), jm.FIRST_ACCEPT_EDGE)
+    builder.event(jm.EVENT_NORMAL_MEMORY, builder.index(4, 3, 400))
+    builder.event(jm.EVENT_RESET_BOTH, builder.index(7), jm.FIRST_ACCEPT_EDGE)
     return builder, {}
 
 
@@ -526,34 +543,49 @@
     f0 = {2: [(PACKET_START, run_of(write(jm.REG_MEM_BASE, MEM_BASE)))],
           3: [(PACKET_START, run_of(write(jm.REG_MEM_BASE, MEM_BASE), read(jm.REG_MEM_BASE),
                                     write(jm.REG_MEM_OUTSTANDING, PORT_RESET_OUTSTANDING)))]}
-    f2 = {3: [(PACKET_START, run_of(read(jm.REG_MEM_BASE), read(jm.REG_FLAGS), read(jm.REG_PERF_FIELDS)))]}
     builder.add_field(natural_field(scene, 0, motion, 51, lines=SHORT_LINES), packets=f0)
-    builder.add_field(natural_field(scene, 1, motion, 51))
-    builder.add_field(natural_field(scene, 2, motion, 51), packets=f2, trailing=BLANK_LINES)
 
-    # Port resets at the marks of fields 3 and 4. Field 3's mark comes one edge before the block can
-    # take it and is dropped with its one blank line, and field 4's on the first edge that takes it.
-    # Field 4 reads PERF_FIELDS, which counts field 3 only if its mark was taken.
-    f4 = {2: [(PACKET_START, run_of(read(jm.REG_PERF_FIELDS)))]}
+    # Fields 1 and 2 take the time of one field of eight blank lines and eight active ones, so that
+    # the port reset in mid-traffic falls on the same record as before. Field 2's first record has
+    # left by then, and its reference is valid.
+    builder.add_field(natural_field(scene, 1, motion, 51, lines=SHORT_LINES), blank=1)
+    builder.add_field(natural_field(scene, 2, motion, 51), blank=5)
+
+    # REF_LOST is set. Only a write of one to bit 5 clears it.
+    f3 = dict(FIRST_READS)
+    f3[3] = [(PACKET_START, run_of(read(jm.REG_MEM_BASE), read(jm.REG_FLAGS), read(jm.REG_PERF_FIELDS)))]
+    f3[4] = [(PACKET_START, run_of(write(jm.REG_FLAGS, 0x001F), read(jm.REG_FLAGS), write(jm.REG_FLAGS, 0x0020),
+                                   read(jm.REG_FLAGS)))]
+    builder.add_field(natural_field(scene, 3, motion, 51), packets=f3, trailing=BLANK_LINES)
+
+    # Port resets at the marks of fields 4 and 5, with the reference invalid. Field 4's mark comes
+    # one edge before the block can take it and is dropped with its one blank line, and field 5's on
+    # the first edge that takes it. Field 5 reads PERF_FIELDS, which counts field 4 only if its mark
+    # was taken.
+    f5 = dict(FIRST_READS)
+    f5[2] = [(PACKET_START, run_of(read(jm.REG_PERF_FIELDS)))]
     builder.add_field(None, blank=1)
-    builder.add_field(natural_field(scene, 4, motion, 51, lines=SHORT_LINES), packets=f4, trailing=BLANK_LINES)
-    builder.event(jm.EVENT_BACKPRESSURE, builder.index(1, 4, 400))
-    builder.event(jm.EVENT_RESET_MEM, builder.index(1, 13, 402))
-    builder.event(jm.EVENT_BASE_CHECK, builder.index(2), MEM_BASE)
-    builder.event(jm.EVENT_NORMAL_MEMORY, builder.index(2, 2, 400))
-    builder.event(jm.EVENT_RESET_MEM, builder.index(3), jm.PROBE_EARLY)
-    builder.event(jm.EVENT_RESET_MEM, builder.index(4), jm.PROBE_FIRST)
+    builder.add_field(natural_field(scene, 5, motion, 51, lines=SHORT_LINES), packets=f5, trailing=BLANK_LINES)
+    builder.event(jm.EVENT_BACKPRESSURE, builder.index(2, 1, 400))
+    builder.event(jm.EVENT_RESET_MEM, builder.index(2, 10, 402))
+    builder.event(jm.EVENT_BASE_CHECK, builder.index(3), MEM_BASE)
+    builder.event(jm.EVENT_NORMAL_MEMORY, builder.index(3, 2, 400))
+    builder.event(jm.EVENT_RESET_MEM, builder.index(4), jm.PROBE_EARLY)
+    builder.event(jm.EVENT_RESET_MEM, builder.index(5), jm.PROBE_FIRST)
     return builder, {"motion": motion}
 
 
 def case_backpressure():
+    # The slow memory makes the searches of field 2 overrun. Field 3 still has its reference.
     builder = Builder()
     scene = natural_scene(61, ACTIVE_LINES)
     motion = (-9, 2)
-    packets = {2: [(PACKET_START, run_of(write(jm.REG_MEM_OUTSTANDING, 0x000F), read(jm.REG_MEM_OUTSTANDING)))]}
+    packets = {0: {2: [(PACKET_START, run_of(write(jm.REG_MEM_OUTSTANDING, 0x000F),
+                                             read(jm.REG_MEM_OUTSTANDING)))]},
+               3: {2: [(PACKET_START, run_of(read(jm.REG_FLAGS), read(jm.REG_CAPABILITY)))]}}
     lines = [ACTIVE_LINES, SHORT_LINES, ACTIVE_LINES, SHORT_LINES]
     for f, count in enumerate(lines):
-        builder.add_field(natural_field(scene, f, motion, 61, lines=count), packets=packets if f == 0 else None,
+        builder.add_field(natural_field(scene, f, motion, 61, lines=count), packets=packets.get(f),
                           trailing=BLANK_LINES if f == 3 else 0)
     builder.event(jm.EVENT_BACKPRESSURE, builder.index(2))
     builder.event(jm.EVENT_NORMAL_MEMORY, builder.index(3))
@@ -632,15 +664,26 @@
     builder.add_field(natural_field(scene, 0, motion, 81, lines=SHORT_LINES),
                       packets={2: [(PACKET_START, run_of(write(jm.REG_SCRATCH, 0x2468),
                                                          write(jm.REG_MEM_OUTSTANDING, PORT_RESET_OUTSTANDING)))]})
-    for f, gap in enumerate(IDLE_GAPS, start=1):
-        packets = None
-        if f == len(IDLE_GAPS):
+
+    # The first wake brings two fields of three lines before the usual one, so that the second idle
+    # stop drops a valid reference. The next wake finds REF_LOST set and clears FIELD and then
+    # REF_LOST, and the later stops find the reference invalid and set nothing.
+    builder.add_field(natural_field(scene, 1, motion, 81, lines=SHORT_LINES), blank=1, first_gap=IDLE_GAPS[0])
+    builder.add_field(natural_field(scene, 2, motion, 81, lines=SHORT_LINES), blank=1)
+    builder.add_field(natural_field(scene, 3, motion, 81, lines=SHORT_LINES), trailing=BLANK_LINES)
+    wake_reads = {0: [(PACKET_START, run_of(
+        read(jm.REG_FLAGS), read(jm.REG_CAPABILITY), write(jm.REG_FLAGS, 0x0010), read(jm.REG_FLAGS),
+        write(jm.REG_FLAGS, 0x0020), read(jm.REG_FLAGS)))]}
+    last = 3 + len(IDLE_GAPS) - 1
+    for f, gap in enumerate(IDLE_GAPS[1:], start=4):
+        packets = wake_reads if f == 4 else None
+        if f == last:
             builder.add_records([BLANK_LEVEL], [jm.TAG_BLANK], [0], [0], [0], [IDLE_GAPS[0]])
             packets = {2: [(PACKET_START, run_of(read(jm.REG_PERF_FIELDS), read(jm.REG_SCRATCH),
                                                  read(jm.REG_CTRL), read(jm.REG_FLAGS)))]}
         builder.add_field(natural_field(scene, f, motion, 81, lines=SHORT_LINES), first_gap=gap,
                           packets=packets, trailing=BLANK_LINES)
-    builder.event(jm.EVENT_RESET_MEM, builder.index(len(IDLE_GAPS)))
+    builder.event(jm.EVENT_RESET_MEM, builder.index(last))
     return builder, {}
 
 
@@ -657,8 +700,9 @@
     scene = natural_scene(91, SHORT_LINES)
     motion = (5, -1)
     f0 = {2: [(PACKET_START, run_of(write(jm.REG_SCRATCH, 0x3C5A), write(jm.REG_MEM_BASE, LATE_PORT_BASE)))]}
-    f1 = {2: [(PACKET_START, run_of(read(jm.REG_SCRATCH), read(jm.REG_MEM_BASE), read(jm.REG_FLAGS),
-                                    read(jm.REG_PERF_FIELDS)))]}
+    f1 = dict(FIRST_READS)
+    f1[2] = [(PACKET_START, run_of(read(jm.REG_SCRATCH), read(jm.REG_MEM_BASE), read(jm.REG_FLAGS),
+                                   read(jm.REG_PERF_FIELDS)))]
     f3 = {2: [(PACKET_START, run_of(read(jm.REG_FLAGS), read(jm.REG_PERF_FIELDS), read(jm.REG_SCRATCH)))]}
     for f, packets in enumerate([f0, f1, None, f3]):
         builder.add_field(natural_field(scene, f, motion, 91, lines=SHORT_LINES), packets=packets,
@@ -699,7 +743,9 @@
 
 
 def expect_words(result, figure):
-    return (result.y | ((result.c & 0x3FF) << 10) | (result.tag << 20)
+    # A don't-care record carries in place of C the bits of Y that are still compared
+    c = np.where(result.dont_care, result.known, result.c & 0x3FF)
+    return (result.y | (c << 10) | (result.tag << 20)
             | ((result.dont_care | figure).astype(np.int64) << 24) | (figure.astype(np.int64) << 25)
             | (result.split_free.astype(np.int64) << 26))
 
diff -ruN a/rtl/regfile.sv b/rtl/regfile.sv
--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -45,14 +45,14 @@
     input  logic        search_busy
 );
 
-    localparam logic [3:0] VERSION = 4'd2;
+    localparam logic [3:0] VERSION = 4'd3;
 
     logic        access_write;
     logic        access_read;
     logic [3:0]  access_bank;
 
     logic [15:0] scratch;
-    logic [4:0]  flags;
+    logic [5:0]  flags;
     logic [15:0] perf_blocks;
     logic [15:0] perf_busy;
     logic [15:0] perf_fields;
@@ -62,12 +62,14 @@
     logic        field_seen;
     logic        block_seen;
     logic [1:0]  frame;
+    logic        ref_valid_seen;
 
     logic        underrun_event;
     logic        overrun_event;
     logic        field_event;
     logic        block_event;
     logic        busy_event;
+    logic        ref_lost_event;
 
     logic [15:0] index_select;
     logic [15:0] write_bank0;
@@ -112,12 +114,14 @@
             field_seen    <= 1'b0;
             block_seen    <= 1'b0;
             frame         <= 2'd0;
+            ref_valid_seen <= 1'b0;
         end else begin
             underrun_seen <= underrun_toggle;
             overrun_seen  <= overrun_toggle;
             field_seen    <= field_toggle;
             block_seen    <= block_toggle;
             frame         <= frame + 2'd1;
+            ref_valid_seen <= ref_valid;
         end
     end
 
@@ -126,6 +130,10 @@
     assign field_event    = field_toggle ^ field_seen;
     assign block_event    = block_toggle ^ block_seen;
 
+    // ref_valid comes from clk_div2 registers of the scheduler, whose edges include ours.
+    // Its copy clears with rst_n, so a reset by itself sets no REF_LOST.
+    assign ref_lost_event = ref_valid_seen & ~ref_valid;
+
     // Four clk_div4 cycles make one frame of 16 core cycles, sampled once in its last cycle
     assign busy_event = busy & (&frame);
 
@@ -183,10 +191,10 @@
     // port_down comes from the idle monitor, which holds it for whole clk_div4 cycles.
     always_ff @(posedge clk_div4 or negedge rst_n) begin
         if (!rst_n) begin
-            flags <= 5'd0;
+            flags <= 6'd0;
         end else begin
-            flags <= (flags & ~(reg_wdata[4:0] & {5{write_bank2[1]}}))
-                   | {field_event, malformed, port_down, overrun_event, underrun_event};
+            flags <= (flags & ~(reg_wdata[5:0] & {6{write_bank2[1]}}))
+                   | {ref_lost_event, field_event, malformed, port_down, overrun_event, underrun_event};
         end
     end
 
@@ -236,7 +244,7 @@
             4'd1: begin
                 bank0_value = {4'd0, VERSION, 2'd0, 6'(LANES)};
                 bank1_value = {13'd0, rate_gain};
-                bank2_value = {11'd0, flags};
+                bank2_value = {10'd0, flags};
                 bank3_value = {12'd0, mem_outstanding};
             end
             4'd2: begin
diff -ruN a/tb/jyc_tb.sv b/tb/jyc_tb.sv
--- a/tb/jyc_tb.sv
+++ b/tb/jyc_tb.sv
@@ -401,10 +401,10 @@
       field_time_ns[i] = -1.0;
     end
 
-    $readmemh({"tests/cases/", case_name, "/stim.memh"}, stim);
-    $readmemh({"tests/cases/", case_name, "/events.memh"}, events);
-    $readmemh({"tests/cases/", case_name, "/expect.memh"}, expected);
-    $readmemh({"tests/cases/", case_name, "/fields.memh"}, fields);
+    $readmemh({"build/rev3/tests/cases/", case_name, "/stim.memh"}, stim);
+    $readmemh({"build/rev3/tests/cases/", case_name, "/events.memh"}, events);
+    $readmemh({"build/rev3/tests/cases/", case_name, "/expect.memh"}, expected);
+    $readmemh({"build/rev3/tests/cases/", case_name, "/fields.memh"}, fields);
 
     while (record_count < RECORD_CAPACITY && stim[record_count][15] == 1'b0) begin
       record_count++;
@@ -591,12 +591,19 @@
                        current_field, expect_index, yc_y, yc_c, yc_tag, word[9:0], word[23:20]));
       end
     end else if (word[24]) begin
+      // A don't-care record gives in place of C the bits of Y that are still known
       if (yc_tag != word[23:20]) begin
         fail($sformatf("field %0d record %0d: tag 0x%h, expected 0x%h", current_field, expect_index, yc_tag,
                        word[23:20]));
       end else if (yc_tag[1:0] == 2'd3 && (yc_y[9:8] != 2'd0 || yc_c != '0)) begin
         fail($sformatf("field %0d record %0d: read data y 0x%03h c 0x%03h, expected 0 in y[9:8] and c",
                        current_field, expect_index, yc_y, yc_c));
+      end else if (((yc_y[7:0] ^ word[7:0]) & word[17:10]) != '0) begin
+        fail($sformatf("field %0d record %0d: read data 0x%02h, expected 0x%02h in the bits of 0x%02h",
+                       current_field, expect_index, yc_y[7:0], word[7:0] & word[17:10], word[17:10]));
+      end else if (word[17:10] != '0) begin
+        $display("field %0d record %0d: read data 0x%02h, known bits 0x%02h as expected", current_field,
+                 expect_index, yc_y[7:0], word[17:10]);
       end
     end else if (yc_y != word[9:0] || yc_c != word[19:10] || yc_tag != word[23:20]) begin
       fail($sformatf("field %0d record %0d: y 0x%03h c 0x%03h tag 0x%h, expected y 0x%03h c 0x%03h tag 0x%h",
