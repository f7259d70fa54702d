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
@@ -554,9 +586,10 @@
         self.reads = []
         self.substitute = {}
         self.dont_care = set()
+        self.known = {}
         self.packet_run = []
         # UNDERRUN and OVERRUN stay clear under normal memory timing. After back-pressure or a
-        # port reset an underrun may have happened, so FLAGS reads become don't care.
+        # port reset an underrun may have happened, so FLAGS reads leave those two bits open.
         self.flags_uncertain = False
         self.backpressure = False
         self.port_down_time = None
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
@@ -487,30 +487,48 @@
     return builder, {"motion": (2, 1), "still": REGISTER_STILL}
 
 
+# FLAGS and CAPABILITY as soon as a restart field lets packets in, in its first line
+FIRST_READS = {0: [(PACKET_START, run_of(read(jm.REG_FLAGS), read(jm.REG_CAPABILITY)))]}
+
+# Two fields of three blank lines and two active ones take the time of one field of eight blank lines
+# and two active ones, so that the field after them is the third of its restart.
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
+    # The restart takes three fields in the time of one of eight blank and eight active lines. The
+    # third runs on past its first output record, so that the reference is valid again when both
+    # resets come.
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
 
 
@@ -526,34 +544,49 @@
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
+    # Field 3 reads FLAGS after the slow memory of field 2, with its reference still valid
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
@@ -632,15 +665,26 @@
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
 
 
@@ -657,8 +701,9 @@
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
@@ -699,7 +744,9 @@
 
 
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
diff -ruN a/tests/model/test_model.py b/tests/model/test_model.py
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -581,56 +581,62 @@
     stimulus, result, _, _ = built("reset_core")
     fields = result.fields
     resets = [e for e in stimulus.events if e[0] in (jm.EVENT_RESET_CORE, jm.EVENT_RESET_BOTH)]
-    assert resets == [(jm.EVENT_RESET_CORE, 2, fields[2].first), (jm.EVENT_RESET_CORE, 3, fields[3].first),
-                      (jm.EVENT_RESET_BOTH, 3, fields[4].first)]
+    assert resets == [(jm.EVENT_RESET_CORE, 2, fields[3].first), (jm.EVENT_RESET_CORE, 3, fields[4].first),
+                      (jm.EVENT_RESET_BOTH, 3, fields[7].first)]
     for kind, edge, mark in resets:
         assert stimulus.field[mark]
         assert result.time[mark] - result.time[mark - 1] == jm.EVENT_DELAY + jm.RESET_CYCLES + edge
         assert result.accepted[mark] == (edge >= jm.FIRST_ACCEPT_EDGE)
-    assert not result.accepted[fields[2].first:fields[3].first].any()
-    assert [info.expected for info in fields] == [True, True, False, True, True]
-    assert [info.restart for info in fields] == [True, False, False, True, True]
-    assert fields[1].may_cut and fields[1].released == 10 * mc.LINE_LENGTH
-    assert fields[1].listed == fields[1].released + jm.CUT_EXTRA_RECORDS
-    assert fields[3].may_cut and fields[3].released == 8 * mc.LINE_LENGTH
-    assert not fields[4].may_cut and fields[4].listed == 10 * mc.LINE_LENGTH
+    assert not result.accepted[fields[3].first:fields[4].first].any()
+    assert [info.expected for info in fields] == [True, True, True, False, True, True, True, True]
+    assert [info.restart for info in fields] == [True, False, False, False, True, False, False, True]
+    assert fields[2].may_cut and fields[2].released == 10 * mc.LINE_LENGTH
+    assert fields[2].listed == fields[2].released + jm.CUT_EXTRA_RECORDS
+    assert fields[6].may_cut and sum(info.released for info in fields[4:7]) == 8 * mc.LINE_LENGTH
+    assert not fields[7].may_cut and fields[7].listed == 10 * mc.LINE_LENGTH
     reads = [(r.bank, r.register, r.value) for r in result.reads]
-    assert reads[1:] == [(0, 2, 0), (3, 1, 8), (0, 0, 3), (2, 1, 0x10), (3, 4, 1)]
-    assert result.reads[4].dont_care
+    assert reads[1:] == [(2, 1, 0x10), (0, 1, 0x0310), (0, 2, 0), (3, 1, 8), (0, 0, 3), (2, 1, 0x10), (3, 4, 1),
+                         (2, 1, 0x10), (0, 1, 0x0310)]
+    assert [r.dont_care for r in result.reads if (r.bank, r.register) == jm.REG_FLAGS] == [True, True, False]
+
+    # The split fields keep every record where it was in one field of eight blank lines
+    assert fields[2].first == 10 * mc.LINE_LENGTH and fields[4].first + 16 * mc.LINE_LENGTH == fields[7].first
 
 
 def test_port_down_restarts_at_the_next_field_mark():
     stimulus, result, _, _ = built("reset_mem")
     fields = result.fields
     event = [e for e in stimulus.events if e[0] == jm.EVENT_RESET_MEM][0][2]
-    assert not result.accepted[event:fields[2].first].any()
-    assert result.accepted[fields[2].first]
-    assert [info.restart for info in fields] == [True, False, True, False, True]
-    assert [info.result.number for info in fields if info.result] == [0, 1, 0, 0]
-    assert not any(info.result.reference_valid for info in fields if info.result)
-    # Field 2's active lines come out before the next port reset cuts its trailing blanking
-    assert fields[1].may_cut and fields[2].released == 16 * mc.LINE_LENGTH
+    assert event == fields[1].first + 13 * mc.LINE_LENGTH + 402
+    assert not result.accepted[event:fields[3].first].any()
+    assert result.accepted[fields[3].first]
+    assert [info.restart for info in fields] == [True, False, False, True, False, True]
+    assert [info.result.number for info in fields if info.result] == [0, 1, 2, 0, 0]
+    assert [info.result.reference_valid for info in fields if info.result] == [False, False, True, False, False]
+    # Field 3's active lines come out before the next port reset cuts its trailing blanking
+    assert fields[2].may_cut and fields[3].released == 16 * mc.LINE_LENGTH
     check = [e for e in stimulus.events if e[0] == jm.EVENT_BASE_CHECK][0]
-    assert check == (jm.EVENT_BASE_CHECK, mc.MEM_BASE, fields[2].first)
-    assert [(r.register, r.value) for r in result.reads][:4] == [(0, 0x15), (0, 0x15), (1, 0x14), (4, 3)]
+    assert check == (jm.EVENT_BASE_CHECK, mc.MEM_BASE, fields[3].first)
+    reads = [(r.bank, r.register, r.value) for r in result.reads]
+    assert reads[:6] == [(3, 0, 0x15), (2, 1, 0x34), (0, 1, 0x0310), (3, 0, 0x15), (2, 1, 0x34), (3, 4, 4)]
 
 
 def test_port_reset_probes():
     stimulus, result, _, _ = built("reset_mem")
     fields = result.fields
     probes = [e for e in stimulus.events if e[0] == jm.EVENT_RESET_MEM and e[1]]
-    assert probes == [(jm.EVENT_RESET_MEM, jm.PROBE_EARLY, fields[3].first),
-                      (jm.EVENT_RESET_MEM, jm.PROBE_FIRST, fields[4].first)]
+    assert probes == [(jm.EVENT_RESET_MEM, jm.PROBE_EARLY, fields[4].first),
+                      (jm.EVENT_RESET_MEM, jm.PROBE_FIRST, fields[5].first)]
 
     # The early mark and its field are dropped, and the first one restarts the block
-    assert not result.accepted[fields[3].first:fields[4].first].any()
-    assert result.accepted[fields[4].first:].all()
-    assert not fields[3].expected and fields[4].expected and fields[4].restart and not fields[4].may_cut
+    assert not result.accepted[fields[4].first:fields[5].first].any()
+    assert result.accepted[fields[5].first:].all()
+    assert not fields[4].expected and fields[5].expected and fields[5].restart and not fields[5].may_cut
 
-    # Field 4 counts itself alone, so a taken early mark would show in PERF_FIELDS
+    # Field 5 counts itself alone, so a taken early mark would show in PERF_FIELDS
     last = result.reads[-1]
     assert (last.bank, last.register, last.value, last.dont_care) == (*jm.REG_PERF_FIELDS, 1, False)
-    assert fields[4].first < last.header < fields[4].first + fields[4].records
+    assert fields[5].first < last.header < fields[5].first + fields[5].records
 
     # A probe needs a field mark
     builder = mc.Builder()
@@ -662,7 +668,8 @@
 
     # Settings written in field 0 are not taken, and PORT_DOWN stays clear
     reads = [(r.bank, r.register, r.value, r.dont_care) for r in result.reads]
-    assert reads == [(0, 2, 0, False), (3, 0, 0, False), (2, 1, jm.FLAG_FIELD, False), (3, 4, 1, True),
+    assert reads == [(2, 1, jm.FLAG_FIELD, False), (0, 1, 0x0310, False),
+                     (0, 2, 0, False), (3, 0, 0, False), (2, 1, jm.FLAG_FIELD, False), (3, 4, 1, True),
                      (2, 1, jm.FLAG_FIELD, False), (3, 4, 2, False), (0, 2, 0, False)]
     check = [e for e in stimulus.events if e[0] == jm.EVENT_BASE_CHECK][0]
     assert check == (jm.EVENT_BASE_CHECK, 0, fields[1].first)
@@ -693,8 +700,8 @@
     wake_phases = {int(result.time[info.first]) % 4 for info in restarts[1:]}
     assert wake_phases == {0, 1, 2, 3}
     assert all(stimulus.gap[info.first] >= 4200 for info in restarts[1:])
-    assert not any(field.reference_valid for field in result.processed)
-    assert [(r.register, r.value) for r in result.reads] == [(4, 5), (2, 0x2468), (0, 3), (1, jm.FLAG_FIELD)]
+    assert [field.reference_valid for field in result.processed] == [False, False, False, True, False, False, False]
+    assert [(r.register, r.value) for r in result.reads][-4:] == [(4, 7), (2, 0x2468), (0, 3), (1, jm.FLAG_FIELD)]
     assert not any(r.dont_care for r in result.reads)
 
     # Each waking field's active lines come out before the next gap stops the block.
@@ -858,12 +865,134 @@
     assert woken.number == 0 and not woken.reference_valid and not woken.previous_valid.any()
 
 
+
+# Reference lost
+
+def flags_reads(result):
+    return [r for r in result.reads if (r.bank, r.register) == jm.REG_FLAGS]
+
+
+def field_of(result, index):
+    return [info.index for info in result.fields if info.first <= index < info.first + info.records][0]
+
+
+def test_ref_lost_register():
+    registers = jm.RegisterFile(16, None)
+    registers.flags = jm.FLAG_REF_LOST | jm.FLAG_FIELD
+    registers.write(jm.REG_FLAGS, 0x001F)
+    assert registers.flags == jm.FLAG_REF_LOST
+    registers.write(jm.REG_FLAGS, 0xFFC0)
+    assert registers.flags == jm.FLAG_REF_LOST
+    registers.write(jm.REG_FLAGS, 0x0020)
+    assert registers.flags == 0
+    registers.flags = jm.FLAGS_ALL
+    registers.reset(0)
+    assert registers.flags == 0
+    assert jm.RegisterFile(8, None).read(jm.REG_CAPABILITY, 0) == (0x0308, False)
+    assert jm.RegisterFile.known_bits(jm.REG_FLAGS) == 0xFFFC
+    assert jm.RegisterFile.known_bits(jm.REG_PERF_FIELDS) == 0
+
+
+def test_first_reads_after_restarts():
+    # FLAGS and then CAPABILITY in the first line of each restart field that is read back
+    for name, restarts in (("reset_core", [4, 7]), ("reset_mem", [3, 5]), ("power_up_port_last", [1])):
+        _, result, _, _ = built(name)
+        for f in restarts:
+            info = result.fields[f]
+            assert info.restart
+            reads = [r for r in result.reads if info.first <= r.header < info.first + mc.LINE_LENGTH]
+            assert [(r.bank, r.register) for r in reads[:2]] == [jm.REG_FLAGS, jm.REG_CAPABILITY]
+            assert reads[0].header == info.first + mc.PACKET_START and all(r.answered for r in reads)
+            assert reads[1].value == 0x0310 and not reads[1].dont_care
+            assert not reads[0].value & jm.FLAG_REF_LOST or name == "reset_mem"
+
+
+def test_ref_lost_after_a_port_reset_with_a_valid_reference():
+    _, result, _, _ = built("reset_mem")
+    model = jm.Model()
+    model.run(mc.build("reset_mem")[0])
+    assert [(e.abort_reason, e.reference_at_abort) for e in model.epochs] == [("port", True), ("port", False),
+                                                                            (None, None)]
+    reads = flags_reads(result)
+    assert [field_of(result, r.header) for r in reads] == [3, 3, 3, 3, 5]
+    assert [r.value for r in reads] == [0x34, 0x34, 0x20, 0x00, 0x14]
+    assert all(r.dont_care and r.known == 0xFFFC for r in reads)
+
+    # Only the bits that the model cannot time are left out of the low data word
+    position = {int(s): n for n, s in enumerate(result.source)}
+    for r in reads:
+        assert result.dont_care[position[r.header + 2]] and result.known[position[r.header + 2]] == 0xFC
+        assert not result.dont_care[position[r.header + 1]]
+
+
+def test_ref_lost_after_an_idle_stop_with_a_valid_reference():
+    _, result, _, _ = built("idle_wake")
+    model = jm.Model()
+    model.run(mc.build("idle_wake")[0])
+    assert [e.reference_at_abort for e in model.epochs] == [False, True, False, False, None]
+    reads = flags_reads(result)
+    assert [(field_of(result, r.header), r.value) for r in reads] == [(4, 0x30), (4, 0x20), (4, 0x00), (6, 0x10)]
+    assert not any(r.dont_care for r in reads)
+
+
+def test_ref_lost_stays_clear_after_rst_n():
+    _, result, _, _ = built("reset_core")
+    model = jm.Model()
+    model.run(mc.build("reset_core")[0])
+    assert [(e.abort_reason, e.reference_at_abort) for e in model.epochs] == [("reset", True), ("reset", True),
+                                                                            (None, None)]
+    reads = flags_reads(result)
+    assert [field_of(result, r.header) for r in reads] == [4, 4, 7]
+    assert all(not r.value & jm.FLAG_REF_LOST and r.known & jm.FLAG_REF_LOST for r in reads)
+
+
+@pytest.mark.parametrize("name", ["registers", "backpressure", "power_up_port_last"])
+def test_ref_lost_stays_clear_across_field_advances(name):
+    _, result, _, _ = built(name)
+    reads = flags_reads(result)
+    late = [r for r in reads if result.fields[field_of(result, r.header)].result.reference_valid]
+    assert late and all(not r.value & jm.FLAG_REF_LOST and r.known & jm.FLAG_REF_LOST for r in late)
+
+
+def test_restart_while_the_reference_turns_valid_is_refused():
+    def port_reset(line, position):
+        builder = mc.Builder()
+        scene = mc.natural_scene(3, 2)
+        for f in range(3):
+            builder.add_field(mc.natural_field(scene, f, (0, 0), 3, lines=2), trailing=mc.BLANK_LINES if f == 2 else 0)
+        builder.event(jm.EVENT_RESET_MEM, builder.index(2, line, position))
+        model = jm.Model()
+        model.run(builder.stimulus())
+        return model.registers.flags & jm.FLAG_REF_LOST
+
+    # Field 2's first record leaves at its line 8, and the margin is 250 records on
+    assert port_reset(8, 300) == jm.FLAG_REF_LOST
+    with pytest.raises(ValueError, match="reference may be turning valid"):
+        port_reset(4, 400)
+    with pytest.raises(ValueError, match="reference may be turning valid"):
+        port_reset(8, 200)
+
+    def idle_after(blank):
+        builder = mc.Builder()
+        scene = mc.natural_scene(3, 2)
+        for f in range(3):
+            builder.add_field(mc.natural_field(scene, f, (0, 0), 3, lines=2), blank=blank if f == 2 else mc.BLANK_LINES)
+        builder.add_field(mc.natural_field(scene, 3, (0, 0), 3, lines=2), first_gap=4200, trailing=mc.BLANK_LINES)
+        model = jm.Model()
+        model.run(builder.stimulus())
+        return model.registers.flags & jm.FLAG_REF_LOST
+
+    # A third field of three lines stops before its first record leaves
+    assert idle_after(mc.BLANK_LINES) == jm.FLAG_REF_LOST
+    with pytest.raises(ValueError, match="idle restart"):
+        idle_after(1)
+
 # Registers
 
 def test_chroma_limit_register():
-    assert jm.REG_CHROMA_LIMIT == (1, 5) and jm.VERSION == 2
+    assert jm.REG_CHROMA_LIMIT == (1, 5) and jm.VERSION == 3
     registers = jm.RegisterFile(16, None)
-    assert registers.read(jm.REG_CAPABILITY, 0) == (0x0210, False)
+    assert registers.read(jm.REG_CAPABILITY, 0) == (0x0310, False)
     assert registers.read(jm.REG_CHROMA_LIMIT, 0) == (0x0020, False)
     registers.write(jm.REG_CHROMA_LIMIT, 0xFFFF)
     assert registers.read(jm.REG_CHROMA_LIMIT, 0) == (0x07FF, False)
@@ -878,7 +1007,7 @@
 def registers_expected():
     dc = None
     return [
-        0xA5C3, 0x0210, 0x0003, 0x0000, 0x0210, dc, 0x0010,
+        0xA5C3, 0x0310, 0x0003, 0x0000, 0x0310, dc, 0x0010,
         0x0100, 0x0003, 0x0041, 0x0008, 0x0020, 0x0020, 0x0000, 0x0008, 0x0001, 0x0000, 0x0000, 0x0000,
         0x0000, 0x0000, 0x0000, 0x0000,
         0xA5C3, 0x0F0F, 0x0F0F, 0x0F0F,
diff -ruN a/tests/unit/regfile_tb.sv b/tests/unit/regfile_tb.sv
--- a/tests/unit/regfile_tb.sv
+++ b/tests/unit/regfile_tb.sv
@@ -43,11 +43,31 @@
 
     int errors = 0;
 
-    always #14.544 clk_div4 = !clk_div4;
+    // clk_div4 stops low while clock_run is 0, as behind a closed root gate
+    logic        clock_run = 1'b1;
+    int          edge_number = 0;
+
+    always #14.544 clk_div4 = clock_run ? !clk_div4 : 1'b0;
     always #3.759 clk_mem = !clk_mem;
+    always @(posedge clk_div4) edge_number <= edge_number + 1;
 
     regfile dut (.*);
 
+    // Another lane count
+    logic [15:0] narrow_rdata;
+    regfile #(
+        .LANES (8)
+    ) dut_narrow (
+        .clk_div4, .rst_n, .clk_mem, .rst_mem_n,
+        .reg_write, .reg_read, .reg_bank, .reg_index, .reg_wdata,
+        .reg_rdata (narrow_rdata),
+        .en_3d (), .idle_enable (), .noise_floor (), .rate_gain (), .dist_shift (), .nopenalty (),
+        .quad_cap (), .comb_threshold (), .chroma_limit (), .mem_base (), .mem_outstanding (),
+        .mem_base_mem (), .mem_outstanding_mem (),
+        .underrun_toggle, .overrun_toggle, .port_down, .malformed, .field_toggle, .block_toggle, .busy,
+        .ref_valid, .port_up, .locked, .search_busy
+    );
+
     task automatic check(string what, logic [15:0] got, logic [15:0] want);
         if (got !== want) begin
             $display("FAIL %s: got %h, want %h", what, got, want);
@@ -85,8 +105,88 @@
         repeat (count) @(negedge clk_div4);
     endtask
 
+    // A strobe raised after edge k - 2 is taken on edge k - 1, so its read samples, and its write
+    // applies, on edge k. The read data is checked after edge k.
+    task automatic access_on(int k, logic write, logic [1:0] bank, logic [3:0] index, logic [15:0] data);
+        do @(negedge clk_div4); while (edge_number < k - 2);
+        if (edge_number != k - 2) begin
+            $display("FAIL access for edge %0d comes after edge %0d", k, edge_number);
+            errors++;
+        end
+        reg_write = write;
+        reg_read  = !write;
+        reg_bank  = bank;
+        reg_index = index;
+        reg_wdata = data;
+        @(negedge clk_div4);
+        reg_write = 1'b0;
+        reg_read  = 1'b0;
+        @(negedge clk_div4);
+        reg_bank  = ~bank;
+        reg_index = ~index;
+        reg_wdata = ~data;
+    endtask
+
+    // The reference drops on edge n. Nothing samples it before edge n + 1, so it falls at the
+    // falling edge after n, away from any race with the register file's flops.
+    task automatic drop_reference(int n);
+        do @(negedge clk_div4); while (edge_number < n);
+        ref_valid = 1'b0;
+    endtask
+
+    // A valid reference and every flag clear
+    task automatic hold_reference();
+        @(negedge clk_div4) ref_valid = 1'b1;
+        wait_cycles(2);
+        write(2, 1, 16'h003F);
+        read_check(2, 1, 16'h0000);
+    endtask
+
+    // Reset pulse with a read strobe raised as it ends, so that the read samples on the second
+    // clk_div4 edge after the reset. With stop set the clock halts during the pulse.
+    task automatic reset_then_read(string what, logic core, logic memory, logic stop, logic [1:0] bank,
+                                   logic [3:0] index, logic [15:0] want);
+        @(negedge clk_div4);
+        clock_run = !stop;
+        // The event sources and the scheduler are reset with the register file
+        if (core) begin
+            rst_n = 1'b0;
+            ref_valid = 1'b0;
+            underrun_toggle = 1'b0;
+            overrun_toggle = '0;
+            field_toggle = 1'b0;
+            block_toggle = 1'b0;
+        end
+        if (memory) begin
+            rst_mem_n = 1'b0;
+        end
+        #200;
+        if (stop) begin
+            rst_n = 1'b1;
+            rst_mem_n = 1'b1;
+            reg_read  = 1'b1;
+            reg_bank  = bank;
+            reg_index = index;
+            #5 clock_run = 1'b1;
+        end else begin
+            @(negedge clk_div4);
+            rst_n = 1'b1;
+            rst_mem_n = 1'b1;
+            reg_read  = 1'b1;
+            reg_bank  = bank;
+            reg_index = index;
+        end
+        @(negedge clk_div4);
+        reg_read = 1'b0;
+        @(negedge clk_div4);
+        check(what, reg_rdata, want);
+        reg_bank  = ~bank;
+        reg_index = ~index;
+    endtask
+
     initial begin
         logic [15:0] flags_all;
+        int          n;
 
         #100;
         rst_n = 1'b1;
@@ -95,7 +195,7 @@
 
         // Reset values
         read_check(0, 0, 16'h0003);
-        read_check(0, 1, 16'h0210);
+        read_check(0, 1, 16'h0310);
         read_check(0, 2, 16'h0000);
         read_check(1, 0, 16'h0100);
         read_check(1, 1, 16'h0003);
@@ -165,7 +265,7 @@
         write(2, 5, 16'hFFFF);
         write(3, 15, 16'hFFFF);
         write(1, 13, 16'h0000);
-        read_check(0, 1, 16'h0210);
+        read_check(0, 1, 16'h0310);
         read_check(0, 3, 16'h0000);
         read_check(2, 5, 16'h0000);
         read_check(3, 15, 16'h0000);
@@ -269,6 +369,129 @@
         write(2, 1, 16'h001F);
         read_check(2, 1, 16'h0000);
 
+        // Version 3 and the lane count
+        read_check(0, 1, 16'h0310);
+        check("CAPABILITY with 8 lanes", narrow_rdata, 16'h0308);
+
+        // STATUS and REF_LOST against the edge n on which the reference drops
+        {search_busy, locked, port_up} = 3'b011;
+        for (int offset = 0; offset <= 1; offset++) begin
+            hold_reference();
+            n = edge_number + 4;
+            fork
+                drop_reference(n);
+                access_on(n + offset, 1'b0, 2, 0, 16'h0000);
+            join
+            check($sformatf("STATUS sampled on edge n + %0d", offset), reg_rdata, (offset == 0) ? 16'h0007 : 16'h0006);
+        end
+        for (int offset = 0; offset <= 3; offset++) begin
+            hold_reference();
+            n = edge_number + 4;
+            fork
+                drop_reference(n);
+                access_on(n + offset, 1'b0, 2, 1, 16'h0000);
+            join
+            check($sformatf("FLAGS sampled on edge n + %0d", offset), reg_rdata, (offset >= 2) ? 16'h0020 : 16'h0000);
+        end
+
+        // Write one to clear on edges n to n + 3: the set on n + 1 wins over a write on n or n + 1
+        for (int offset = 0; offset <= 3; offset++) begin
+            hold_reference();
+            n = edge_number + 4;
+            fork
+                drop_reference(n);
+                access_on(n + offset, 1'b1, 2, 1, 16'h0020);
+            join
+            read_check(2, 1, (offset <= 1) ? 16'h0020 : 16'h0000);
+        end
+
+        // Only bit 5 clears the flag, and a low or rising reference sets nothing
+        hold_reference();
+        drop_reference(edge_number + 2);
+        wait_cycles(2);
+        read_check(2, 1, 16'h0020);
+        write(2, 1, 16'h001F);
+        write(2, 1, 16'hFFC0);
+        read_check(2, 1, 16'h0020);
+        write(2, 1, 16'h0020);
+        read_check(2, 1, 16'h0000);
+        wait_cycles(8);
+        read_check(2, 1, 16'h0000);
+        @(negedge clk_div4) ref_valid = 1'b1;
+        wait_cycles(8);
+        read_check(2, 1, 16'h0000);
+
+        // Other flags and an overrun leave the reference and REF_LOST alone
+        @(negedge clk_div4) overrun_toggle[1] = !overrun_toggle[1];
+        @(negedge clk_div4) underrun_toggle = !underrun_toggle;
+        @(negedge clk_div4) malformed = 1'b1;
+        @(negedge clk_div4) malformed = 1'b0;
+        port_down = 1'b1;
+        field_toggle = !field_toggle;
+        @(negedge clk_div4) port_down = 1'b0;
+        wait_cycles(1);
+        read_check(2, 1, 16'h001F);
+        write(2, 1, 16'h003F);
+        read_check(2, 1, 16'h0000);
+
+        // Idle: the gates close after edge n + 3, and the flag reads 1 after the wake
+        hold_reference();
+        n = edge_number + 3;
+        drop_reference(n);
+        do @(negedge clk_div4); while (edge_number < n + 3);
+        clock_run = 1'b0;
+        #2000;
+        clock_run = 1'b1;
+        wait_cycles(2);
+        read_check(2, 1, 16'h0020);
+        read_check(2, 0, 16'h0006);
+        write(2, 1, 16'h0020);
+        read_check(2, 1, 16'h0000);
+
+        // rst_n clears the flag and its copy, whether clk_div4 stops during the pulse or runs on.
+        // FLAGS and CAPABILITY are read in the first cycle after each reset.
+        hold_reference();
+        drop_reference(edge_number + 2);
+        wait_cycles(3);
+        read_check(2, 1, 16'h0020);
+        @(negedge clk_div4) ref_valid = 1'b1;
+        reset_then_read("FLAGS after rst_n, clock stopped", 1'b1, 1'b0, 1'b1, 2, 1, 16'h0000);
+        read_check(2, 1, 16'h0000);
+        hold_reference();
+        reset_then_read("CAPABILITY after rst_n, clock stopped", 1'b1, 1'b0, 1'b1, 0, 1, 16'h0310);
+        read_check(2, 1, 16'h0000);
+        hold_reference();
+        drop_reference(edge_number + 2);
+        wait_cycles(3);
+        @(negedge clk_div4) ref_valid = 1'b1;
+        reset_then_read("FLAGS after rst_n, clock running", 1'b1, 1'b0, 1'b0, 2, 1, 16'h0000);
+        hold_reference();
+        reset_then_read("CAPABILITY after rst_n, clock running", 1'b1, 1'b0, 1'b0, 0, 1, 16'h0310);
+
+        // Both resets together set nothing either
+        hold_reference();
+        drop_reference(edge_number + 2);
+        wait_cycles(3);
+        @(negedge clk_div4) ref_valid = 1'b1;
+        reset_then_read("FLAGS after both resets", 1'b1, 1'b1, 1'b1, 2, 1, 16'h0000);
+        read_check(2, 1, 16'h0000);
+        hold_reference();
+        reset_then_read("CAPABILITY after both resets", 1'b1, 1'b1, 1'b1, 0, 1, 16'h0310);
+
+        // rst_mem_n alone restarts the block, which drops the valid reference while rst_n is high
+        hold_reference();
+        n = edge_number + 4;
+        fork
+            reset_then_read("FLAGS after rst_mem_n", 1'b0, 1'b1, 1'b0, 2, 1, 16'h0020);
+            drop_reference(n);
+        join
+        write(2, 1, 16'h0020);
+        read_check(2, 1, 16'h0000);
+        reset_then_read("CAPABILITY after rst_mem_n", 1'b0, 1'b1, 1'b0, 0, 1, 16'h0310);
+        read_check(2, 1, 16'h0000);
+        wait_cycles(12);
+        check("mem copy after rst_mem_n", {mem_base_mem, mem_outstanding_mem}, {mem_base, mem_outstanding});
+
         if (errors == 0) begin
             $display("PASS regfile_tb");
         end else begin
