Release 1.2: the revision of the specification in the RTL, the bench, the
reference model and its tests, the replay logs and the unit benches. make
applies it to a copy of the frozen sources (mk/eco.mk); the layouts take it
in metal alone (eco/metal_*.tcl).

diff --git a/model/mcr_model.py b/model/mcr_model.py
index 6ae2f79..5d774c5 100644
--- a/model/mcr_model.py
+++ b/model/mcr_model.py
@@ -19,6 +19,10 @@ ROW_BITS = 256
 TABLE_WRITE_DATA_BEATS = 4
 COUNTER_BITS = 48
 
+# LAYOUT REVISIONS
+TOP_REVISION = 1
+SLICE_REVISION = 1
+
 MASK32 = (1 << 32) - 1
 MASK64 = (1 << 64) - 1
 COUNTER_MASK = (1 << COUNTER_BITS) - 1
@@ -32,6 +36,7 @@ OP_REG_READ = 0x5
 
 # REGISTER TARGETS
 TARGET_TOP = 0
+TARGET_LAST = 4     # targets above it map nowhere
 TARGETS = 8
 
 # TOP REGISTERS
@@ -168,7 +173,7 @@ class Decoder:
             self.write_data = []
         elif opcode == OP_TABLE_READ:
             decoded.packets.append(TableRead(data & 0xFFF))
-        elif opcode == OP_REG_WRITE:
+        elif opcode == OP_REG_WRITE and target <= TARGET_LAST:
             decoded.packets.append(RegisterWrite(target, address, data & MASK32))
         elif opcode == OP_REG_READ:
             decoded.packets.append(RegisterRead(target, address))
@@ -368,7 +373,7 @@ class Slice:
         if counter:
             return counter.hold if address & 1 else counter.value & MASK32
         if address == SLICE_CONFIG:
-            return self.lanes | (JOB_CREDITS << 8) | (EGRESS_LATENCY << 16)
+            return self.lanes | (JOB_CREDITS << 8) | (EGRESS_LATENCY << 16) | (SLICE_REVISION << 24)
         if SLICE_OCC_BASE <= address < SLICE_OCC_BASE + SLICE_PORTS:
             return self.occupancy(address - SLICE_OCC_BASE)
         return 0
@@ -498,7 +503,7 @@ class Replicator:
         if counter:
             return counter.hold if address & 1 else counter.value & MASK32
         if address == TOP_CONFIG:
-            return self.lanes | (JOB_CREDITS << 8)
+            return self.lanes | (JOB_CREDITS << 8) | (TOP_REVISION << 24)
         if address == TOP_CREDITS:
             return self.idle_credits()
         return 0
diff --git a/rtl/mcr_decoder.sv b/rtl/mcr_decoder.sv
index 461eb9b..e64c3c9 100644
--- a/rtl/mcr_decoder.sv
+++ b/rtl/mcr_decoder.sv
@@ -40,6 +40,7 @@ module mcr_decoder
   logic       is_reg_write;
   logic       is_reg_read;
   logic       is_unknown;
+  logic       is_void_write;
 
   assign opcode = head_data[63:60];
   assign is_job = head_sop && opcode == OP_JOB;
@@ -49,6 +50,11 @@ module mcr_decoder
   assign is_reg_read = head_sop && opcode == OP_REG_READ;
   assign is_unknown = head_sop && !(is_job || is_table_write || is_table_read || is_reg_write || is_reg_read);
 
+  // A register write to a target that maps nowhere is dropped and counted as
+  // an unknown opcode is. It still passes the issue register, where no
+  // target decodes it, so it changes no register.
+  assign is_void_write = is_reg_write && head_data[58:56] > TARGET_LAST;
+
   // STALL
   logic is_read;
 
@@ -124,7 +130,7 @@ module mcr_decoder
       drop_beats = {1'b0, data_beats_q} + 3'd1;
       drop_packets = 2'd1;
     end
-    if (pop && is_unknown) begin
+    if (pop && (is_unknown || is_void_write)) begin
       drop_beats = drop_beats + 3'd1;
       drop_packets = drop_packets + 2'd1;
     end
diff --git a/rtl/mcr_pkg.sv b/rtl/mcr_pkg.sv
index 745b06e..85dd318 100644
--- a/rtl/mcr_pkg.sv
+++ b/rtl/mcr_pkg.sv
@@ -14,6 +14,12 @@ package mcr_pkg;
   localparam int EGRESS_LATENCY = 3;      // request to descriptor, cycles
   localparam int RSP_DEPTH = 4;           // response records
 
+  // LAYOUT REVISIONS
+  // CONFIG bits 31:24 of each level. A release made in metal alone raises
+  // its level's value by one; a release from a new layout starts again at 0.
+  localparam int TOP_REVISION = 1;
+  localparam int SLICE_REVISION = 1;
+
   // PACKET OPCODES
   localparam logic [3:0] OP_JOB = 4'h1;
   localparam logic [3:0] OP_TABLE_WRITE = 4'h2;
@@ -23,6 +29,7 @@ package mcr_pkg;
 
   // REGISTER TARGETS
   localparam logic [2:0] TARGET_TOP = 3'd0;   // slice s is target s + 1
+  localparam logic [2:0] TARGET_LAST = 3'd4;  // targets above it map nowhere
 
   // TOP REGISTERS
   localparam logic [7:0] TOP_JOBS_LO = 8'h00;
diff --git a/rtl/mcr_slice_regs.sv b/rtl/mcr_slice_regs.sv
index 4b44d61..d65b86e 100644
--- a/rtl/mcr_slice_regs.sv
+++ b/rtl/mcr_slice_regs.sv
@@ -112,7 +112,7 @@ module mcr_slice_regs
         SLICE_PULLS_HI:  read_value = {16'd0, pulls_high};
         SLICE_EMPTY_LO:  read_value = empties;
         SLICE_EMPTY_HI:  read_value = {16'd0, empties_high};
-        SLICE_CONFIG:    read_value = {8'd0, 8'(EGRESS_LATENCY), 8'(JOB_CREDITS), 8'(LANES)};
+        SLICE_CONFIG:    read_value = {8'(SLICE_REVISION), 8'(EGRESS_LATENCY), 8'(JOB_CREDITS), 8'(LANES)};
         default:         read_value = '0;
       endcase
     end
diff --git a/rtl/mcr_top_regs.sv b/rtl/mcr_top_regs.sv
index 78fedb4..223a299 100644
--- a/rtl/mcr_top_regs.sv
+++ b/rtl/mcr_top_regs.sv
@@ -148,7 +148,7 @@ module mcr_top_regs
       TOP_JOBS_HI, TOP_COPIES_HI, TOP_DROP_BEATS_HI, TOP_DROP_PKTS_HI:
         selected = {16'd0, hold_q[address_q[2:1]]};
       TOP_CONFIG:
-        selected = {16'd0, 8'(JOB_CREDITS), 8'(LANES)};
+        selected = {8'(TOP_REVISION), 8'd0, 8'(JOB_CREDITS), 8'(LANES)};
       TOP_CREDITS:
         selected = {16'd0, credits};
       default:
diff --git a/tb/mcr_tb.sv b/tb/mcr_tb.sv
index fe0d697..f915175 100644
--- a/tb/mcr_tb.sv
+++ b/tb/mcr_tb.sv
@@ -12,6 +12,8 @@ module mcr_tb;
   localparam int RESET_CYCLES = 8;
   localparam int INIT_CYCLES = 256;
   localparam int RSP_DEPTH = 4;
+  localparam int TOP_REVISION = 1;
+  localparam int SLICE_REVISION = 1;
   localparam int READY_LIMIT = 270;
   localparam int QUIET_CYCLES = 64;
   localparam int PORTS = 256;
@@ -336,10 +338,7 @@ module mcr_tb;
           e.kind = R_CTR;
           e.ctr = addr / 2;
         end
-        8: begin
-          e.data = {48'd0, 8'(JOB_CREDITS), 8'(LANES)};
-          e.mask = 64'hffff_ffff_0000_ffff;
-        end
+        8: e.data = {32'd0, 8'(TOP_REVISION), 8'd0, 8'(JOB_CREDITS), 8'(LANES)};
         9: begin
           e.kind = R_CREDITS;
           e.data = {48'd0, FULL_CREDITS};
@@ -353,8 +352,7 @@ module mcr_tb;
         e.kind = R_CTR;
         e.ctr = slice_ctr(s, addr / 2);
       end else if (addr == 8) begin
-        e.data = {40'd0, 8'(EGRESS_LATENCY), 8'(JOB_CREDITS), 8'(LANES)};
-        e.mask = 64'hffff_ffff_00ff_ffff;
+        e.data = {32'd0, 8'(SLICE_REVISION), 8'(EGRESS_LATENCY), 8'(JOB_CREDITS), 8'(LANES)};
       end else if (addr >= 8'h40 && addr <= 8'h7f) begin
         e.kind = R_OCC;
         e.ctr = 64 * s + addr - 8'h40;
@@ -443,7 +441,14 @@ module mcr_tb;
           rsp_q.push_back(e);
         end
       end
-      OP_REG_WRITE: reg_write(int'(data[58:56]), int'(data[55:48]));
+      OP_REG_WRITE: begin
+        if (data[58:56] > 3'd4) begin
+          count_event(C_DROP_PKTS, 1);
+          count_event(C_DROP_BEATS, 1);
+        end else begin
+          reg_write(int'(data[58:56]), int'(data[55:48]));
+        end
+      end
       OP_REG_READ: reg_expect(int'(data[58:56]), int'(data[55:48]));
       default: begin
         count_event(C_DROP_PKTS, 1);
@@ -639,16 +644,16 @@ module mcr_tb;
       end
       R_OCC: begin
         exact = e.settled && last_req_cycle < e.decoded - QUIET_CYCLES;
-        if (rsp_data[63:32] !== 32'd0)
-          mismatch($sformatf("%s (OCC) has bits 63:32 set: %h", what, rsp_data));
+        if (rsp_data[63:6] !== 58'd0)
+          mismatch($sformatf("%s (OCC) has bits 63:6 set: %h", what, rsp_data));
         else if (exact && rsp_data[5:0] !== e.data[5:0])
           mismatch($sformatf("%s (OCC of port %0d) returned %0d, expected %0d", what, e.ctr, rsp_data[5:0], e.data));
         else if (!exact && rsp_data[5:0] > QUEUE_DEPTH)
           mismatch($sformatf("%s (OCC of port %0d) returned %0d, above the queue depth", what, e.ctr, rsp_data[5:0]));
       end
       R_CREDITS: begin
-        if (rsp_data[63:32] !== 32'd0)
-          mismatch($sformatf("%s (CREDITS) has bits 63:32 set: %h", what, rsp_data));
+        if (rsp_data[63:16] !== 48'd0)
+          mismatch($sformatf("%s (CREDITS) has bits 63:16 set: %h", what, rsp_data));
         else if (e.settled && rsp_data[15:0] !== FULL_CREDITS)
           mismatch($sformatf("%s (CREDITS) returned %h at idle, expected %h", what, rsp_data[15:0], FULL_CREDITS));
         else
@@ -1141,6 +1146,10 @@ module mcr_tb;
     send_table_read(1 * 511);
     send_reg_read(0, 8'h0a);
 
+    // CONFIG of every target, with jobs in flight
+    /*verilator unroll_disable*/ for (int t = 0; t < 8; t++)
+      send_reg_read(t, 8);
+
     // table write between jobs of the same group
     send_job(2 * 511, tag++);
     send_table_read(2 * 511);
@@ -1673,6 +1682,23 @@ module mcr_tb;
     wait_idle();
     read_mapped();
 
+    // a register write of every target cutting a table write at each point
+    send_table_write(506, rand_row(50));
+    /*verilator unroll_disable*/ for (int t = 0; t < 8; t++) begin
+      /*verilator unroll_disable*/ for (int cut = 0; cut < 4; cut++) begin
+        row_new = rand_row(50);
+        send(1'b1, {OP_TABLE_WRITE, 48'd0, 12'd506});
+        /*verilator unroll_disable*/ for (int k = 0; k < cut; k++)
+          send(1'b0, row_new[64*k +: 64]);
+        send_reg_write(t, t > 4 ? below(256) : 8, rand32());
+        send_table_read(506);
+        send_reg_read(0, 4);
+        send_reg_read(0, 6);
+      end
+    end
+    wait_idle();
+    read_mapped();
+
     // gaps inside a table write change nothing
     gap_pct = 70;
     send_table_write(505, rand_row(50));
@@ -1985,7 +2011,7 @@ module mcr_tb;
     read_mapped();
     wait_idle();
 
-    // writes that must change nothing
+    // writes that change no register, and drops from those to targets 5 to 7
     egr_mode = E_RANDOM;
     /*verilator unroll_disable*/ for (int i = 0; i < 40; i++)
       send_job(900 + below(2), tag++);
@@ -2022,6 +2048,17 @@ module mcr_tb;
     wait_responses(40000);
     wait_settled();
 
+    // every address of every target written after fresh events, then every register read back
+    /*verilator unroll_disable*/ for (int t = 0; t < 8; t++) begin
+      make_events(tag);
+      /*verilator unroll_disable*/ for (int a = 0; a < 256; a++)
+        send_reg_write(t, a, rand32());
+      read_mapped();
+      /*verilator unroll_disable*/ for (int a = 0; a < 256; a++)
+        send_reg_read(t, a);
+      wait_responses();
+    end
+
     // a clear in traffic, then one at rest
     egr_mode = E_RANDOM;
     /*verilator unroll_disable*/ for (int i = 0; i < 60; i++)
diff --git a/tests/cases/replay_pass.log b/tests/cases/replay_pass.log
index 97be491..2a03716 100644
--- a/tests/cases/replay_pass.log
+++ b/tests/cases/replay_pass.log
@@ -39,7 +39,7 @@ LOG RSP 447 0000000000000000
 LOG RSP 448 0000000000000100
 LOG RSP 449 0000000000000000
 LOG RSP 450 0000000000000000
-LOG RSP 451 0000000000000c06
+LOG RSP 451 0000000001000c06
 LOG RSP 452 000000000000cccc
 LOG IDLE 500
 bench: run done
diff --git a/tests/cases/replay_swapped_desc.log b/tests/cases/replay_swapped_desc.log
index 971d30f..29dcd09 100644
--- a/tests/cases/replay_swapped_desc.log
+++ b/tests/cases/replay_swapped_desc.log
@@ -39,7 +39,7 @@ LOG RSP 447 0000000000000000
 LOG RSP 448 0000000000000100
 LOG RSP 449 0000000000000000
 LOG RSP 450 0000000000000000
-LOG RSP 451 0000000000000c06
+LOG RSP 451 0000000001000c06
 LOG RSP 452 000000000000cccc
 LOG IDLE 500
 bench: run done
diff --git a/tests/cases/replay_unparsed.log b/tests/cases/replay_unparsed.log
index 0e79d16..819a78c 100644
--- a/tests/cases/replay_unparsed.log
+++ b/tests/cases/replay_unparsed.log
@@ -39,7 +39,7 @@ LOG RSP 447 0000000000000000
 LOG RSP 448 0000000000000100
 LOG RSP 449 0000000000000000
 LOG RSP 450 0000000000000000
-LOG RSP 451 0000000000000c06
+LOG RSP 451 0000000001000c06
 LOG RSP 452 000000000000cccc
 LOG IDLE 500
 bench: run done
diff --git a/tests/cases/replay_wrong_count.log b/tests/cases/replay_wrong_count.log
index 75b5d7d..adb8c64 100644
--- a/tests/cases/replay_wrong_count.log
+++ b/tests/cases/replay_wrong_count.log
@@ -39,7 +39,7 @@ LOG RSP 447 0000000000000000
 LOG RSP 448 0000000000000100
 LOG RSP 449 0000000000000000
 LOG RSP 450 0000000000000000
-LOG RSP 451 0000000000000c06
+LOG RSP 451 0000000001000c06
 LOG RSP 452 000000000000cccc
 LOG IDLE 500
 bench: run done
diff --git a/tests/model/test_model_framing.py b/tests/model/test_model_framing.py
index 4350790..6adcd27 100644
--- a/tests/model/test_model_framing.py
+++ b/tests/model/test_model_framing.py
@@ -1,8 +1,8 @@
 import pytest
 
 from model.mcr_model import (
-    Replicator, job_beat, register_read_beat, table_read_beat, table_write_beats,
-    TOP_DROP_BEATS_LO, TOP_DROP_PKTS_LO,
+    Replicator, job_beat, register_read_beat, register_write_beat, table_read_beat,
+    table_write_beats, TOP_CONFIG, TOP_DROP_BEATS_LO, TOP_DROP_PKTS_LO,
 )
 
 ROW = (1 << 3) | (1 << 70) | (1 << 255)
@@ -47,6 +47,25 @@ def test_sop_after_first_beat_and_n_data_beats_discards_table_write(data_beats):
     assert model.take_count() == (0, 0x77)
 
 
+@pytest.mark.parametrize("target", [5, 6, 7])
+@pytest.mark.parametrize("data_beats", [0, 1, 2, 3])
+def test_write_to_targets_5_to_7_cutting_a_table_write_counts_both_packets(target, data_beats):
+    model = Replicator()
+    model.packet(table_write_beats(0x042, ROW)[:1 + data_beats])
+    model.beat(1, register_write_beat(target, TOP_DROP_PKTS_LO, 0))
+    assert model.table.row(0x042) == 0
+    assert drops(model) == (2 + data_beats, 2)
+    assert not model.decoder.write_in_progress
+
+
+@pytest.mark.parametrize("target", [0, 1, 4])
+def test_mapped_target_write_cutting_a_table_write_counts_the_table_write_alone(target):
+    model = Replicator()
+    model.packet(table_write_beats(0x042, ROW)[:3])
+    model.beat(1, register_write_beat(target, TOP_CONFIG, 0))
+    assert drops(model) == (3, 1)
+
+
 def test_sop_after_all_four_data_beats_starts_next_packet_without_drop():
     model = Replicator()
     model.packet(table_write_beats(0x042, ROW))
diff --git a/tests/model/test_model_registers.py b/tests/model/test_model_registers.py
index f69e194..1d08b4f 100644
--- a/tests/model/test_model_registers.py
+++ b/tests/model/test_model_registers.py
@@ -3,9 +3,9 @@ import pytest
 from model.mcr_model import (
     COUNTER_MASK, LOW_WORD_FORMAT, MASK64, OCC_FORMAT, SLICE_OCC_BASE,
     SLICE_COPIES_LO, SLICE_PULLS_HI, SLICE_PULLS_LO, SLICE_EMPTY_LO, SLICE_CONFIG,
-    TOP_CONFIG, TOP_COPIES_LO, TOP_CREDITS, TOP_DROP_BEATS_LO, TOP_DROP_PKTS_LO,
-    TOP_JOBS_HI, TOP_JOBS_LO, Replicator, job_beat, register_read_beat,
-    register_write_beat, table_write_beats,
+    SLICE_REVISION, TOP_CONFIG, TOP_COPIES_LO, TOP_CREDITS, TOP_DROP_BEATS_LO,
+    TOP_DROP_PKTS_LO, TOP_JOBS_HI, TOP_JOBS_LO, TOP_REVISION, Replicator, job_beat,
+    register_read_beat, register_write_beat, table_write_beats,
 )
 
 
@@ -18,6 +18,15 @@ def write(model, target, address, data=0):
     model.beat(1, register_write_beat(target, address, data))
 
 
+def drops(model):
+    return model.register(0, TOP_DROP_BEATS_LO), model.register(0, TOP_DROP_PKTS_LO)
+
+
+def every_register(model):
+    return {(target, address): model.register(target, address)
+            for target in range(8) for address in range(256)}
+
+
 def busy_model():
     model = Replicator()
     model.packet(table_write_beats(7, (1 << 1) | (1 << 100)))
@@ -96,23 +105,77 @@ def test_unmapped_slice_address_reads_zero(address):
 
 
 @pytest.mark.parametrize("target", [5, 6, 7])
-def test_targets_5_to_7_read_zero_and_ignore_writes(target):
+def test_targets_5_to_7_read_zero_and_count_no_drop(target):
     model = busy_model()
     model.idle()
-    for address in (0x00, 0x02, 0x08, 0x40):
-        write(model, target, address)
+    for address in (0x00, 0x02, 0x04, 0x06, 0x08, 0x09, 0x40, 0xFF):
         beat = read(model, target, address)
         assert (beat.value, beat.mask) == (0, MASK64)
-    assert read(model, 0, TOP_JOBS_LO).value == 3
-    assert read(model, 1, SLICE_COPIES_LO).value == 3
-    assert read(model, 2, SLICE_COPIES_LO).value == 3
+    assert drops(model) == (0, 0)
+
+
+# WRITES TO TARGETS 5 TO 7
+
+@pytest.mark.parametrize("target", range(8))
+def test_register_write_is_dropped_only_above_target_4(target):
+    model = Replicator()
+    write(model, target, 0x0A, 0xFFFF_FFFF)
+    assert drops(model) == ((1, 1) if target > 4 else (0, 0))
+
+
+@pytest.mark.parametrize("target", [5, 6, 7])
+def test_write_to_targets_5_to_7_changes_no_register(target):
+    model = busy_model()
+    model.pull(0, 1)
+    model.idle()
+    read(model, 0, TOP_COPIES_LO)
+    before = every_register(model)
+    addresses = (0x00, 0x02, 0x04, 0x06, 0x08, 0x09, 0x41, 0xFF)
+    for address in addresses:
+        write(model, target, address, 0xFFFF_FFFF)
+    after = every_register(model)
+    assert drops(model) == (len(addresses), len(addresses))
+    for address in (TOP_DROP_BEATS_LO, TOP_DROP_PKTS_LO):
+        del before[0, address], after[0, address]
+    assert after == before
+
+
+def test_write_to_target_5_right_after_a_clear_of_the_drop_counters_is_counted():
+    model = busy_model()
+    model.beat(1, 0xF << 60)
+    model.idle()
+    assert drops(model) == (1, 1)
+    write(model, 0, TOP_DROP_PKTS_LO)
+    write(model, 5, TOP_DROP_PKTS_LO)
+    assert drops(model) == (2, 1)
+
+
+def test_config_registers_show_sizes_and_revision():
+    model = Replicator()
+    assert read(model, 0, TOP_CONFIG).value == 0x01_00_0C_06
+    assert read(model, 3, SLICE_CONFIG).value == 0x01_03_0C_06
+    assert read(Replicator(lanes=3), 1, SLICE_CONFIG).value == 0x01_03_0C_03
+
+
+def test_config_at_every_target():
+    model = busy_model()
+    values = [read(model, target, 0x08).value for target in range(8)]
+    assert values == [0x01_00_0C_06] + [0x01_03_0C_06] * 4 + [0] * 3
+
+
+def test_layout_revision_is_1_at_both_levels():
+    model = Replicator()
+    assert (TOP_REVISION, SLICE_REVISION) == (1, 1)
+    assert read(model, 0, TOP_CONFIG).value >> 24 == TOP_REVISION
+    assert [read(model, target, SLICE_CONFIG).value >> 24 for target in range(1, 5)] == [SLICE_REVISION] * 4
 
 
-def test_config_registers_show_sizes():
+def test_writes_to_config_change_no_revision():
     model = Replicator()
-    assert read(model, 0, TOP_CONFIG).value == 0x0C06
-    assert read(model, 3, SLICE_CONFIG).value == 0x03_0C_06
-    assert read(Replicator(lanes=3), 1, SLICE_CONFIG).value == 0x03_0C_03
+    write(model, 0, TOP_CONFIG, 0)
+    write(model, 2, SLICE_CONFIG, 0)
+    assert read(model, 0, TOP_CONFIG).value == 0x01_00_0C_06
+    assert read(model, 2, SLICE_CONFIG).value == 0x01_03_0C_06
 
 
 def test_credits_at_idle_show_job_credits_for_every_slice():
diff --git a/tests/model/test_model_replay.py b/tests/model/test_model_replay.py
index ede9ebb..6fd5c08 100644
--- a/tests/model/test_model_replay.py
+++ b/tests/model/test_model_replay.py
@@ -5,7 +5,8 @@ from pathlib import Path
 import pytest
 
 from model.mcr_model import (
-    TOP_JOBS_LO, job_beat, register_read_beat, table_read_beat, table_write_beats,
+    SLICE_CONFIG, TOP_CONFIG, TOP_DROP_BEATS_LO, TOP_DROP_PKTS_LO, TOP_JOBS_LO, job_beat,
+    register_read_beat, register_write_beat, table_read_beat, table_write_beats,
 )
 from model.replay import LogError, check, parse_line
 
@@ -53,16 +54,32 @@ def test_command_reads_log_on_stdin():
     assert result.returncode == 0, result.stdout
 
 
-@pytest.mark.parametrize("case", [
-    "replay_swapped_desc.log",
-    "replay_wrong_count.log",
-    "replay_unparsed.log",
+# The unparsed line loses a descriptor, so the one after it and the port's
+# occupancy fail too.
+@pytest.mark.parametrize("case, mismatches", [
+    ("replay_swapped_desc.log", ["line 13 (cycle 330): descriptor 2222bbbb on slice 0 port 3 out of order"]),
+    ("replay_wrong_count.log", ["line 12 (cycle 313): count 4 desc 2222bbbb, expected count 3"]),
+    ("replay_unparsed.log", ["line 16: unparsed LOG DESC line",
+                             "line 17 (cycle 333): descriptor 2222bbbb on slice 3 port 8 out of order",
+                             "line 41 (cycle 450): response beat 0000000000000000 for slice 3 OCC[8]"]),
 ])
-def test_command_exits_nonzero_on_bad_log(case):
+def test_command_exits_nonzero_on_bad_log_for_its_own_fault_alone(case, mismatches):
     result = run_replay(CASES / case)
     assert result.returncode != 0
-    assert "MISMATCH" in result.stdout
-    assert "replay: FAIL" in result.stdout
+    found = [line for line in result.stdout.splitlines() if line.startswith("MISMATCH")]
+    assert len(found) == len(mismatches), result.stdout
+    for line, expected in zip(found, mismatches):
+        assert line.startswith("MISMATCH " + expected), result.stdout
+    assert f"replay: FAIL ({len(mismatches)} mismatches)" in result.stdout
+
+
+def test_bad_logs_differ_from_the_passing_log_at_their_fault_alone():
+    passing = (CASES / "replay_pass.log").read_text().splitlines()
+    for case, lines in [("replay_swapped_desc.log", {13, 15}), ("replay_wrong_count.log", {12}),
+                        ("replay_unparsed.log", {16})]:
+        bad = (CASES / case).read_text().splitlines()
+        assert len(bad) == len(passing)
+        assert {k + 1 for k, (a, b) in enumerate(zip(passing, bad)) if a != b} == lines, case
 
 
 def test_command_exits_nonzero_on_log_without_log_lines():
@@ -252,3 +269,22 @@ def test_table_is_empty_after_reset():
     log = setup() + ["LOG RESET 400", beat(700, table_read_beat(GROUP))] + \
         [f"LOG RSP {710 + k} 0000000000000000" for k in range(4)] + ["LOG IDLE 800"]
     assert not replay(log).errors
+
+
+# RELEASE 1.2
+
+def test_write_to_target_6_shows_in_the_drop_counters():
+    log = ["LOG RESET 0", beat(300, register_write_beat(6, TOP_DROP_PKTS_LO, 0)), "LOG IDLE 390",
+           beat(400, register_read_beat(0, TOP_DROP_BEATS_LO)),
+           beat(401, register_read_beat(0, TOP_DROP_PKTS_LO))]
+    result = replay(log + ["LOG RSP 410 0000000000000001", "LOG RSP 411 0000000000000001"])
+    assert not result.errors
+    assert replay(log + ["LOG RSP 410 0000000000000000", "LOG RSP 411 0000000000000000"]).errors
+
+
+def test_config_without_the_revision_fails():
+    log = ["LOG RESET 0", beat(300, register_read_beat(0, TOP_CONFIG)),
+           beat(301, register_read_beat(3, SLICE_CONFIG))]
+    assert not replay(log + ["LOG RSP 310 0000000001000c06", "LOG RSP 311 0000000001030c06"]).errors
+    assert replay(log + ["LOG RSP 310 0000000000000c06", "LOG RSP 311 0000000001030c06"]).errors
+    assert replay(log + ["LOG RSP 310 0000000001000c06", "LOG RSP 311 0000000000030c06"]).errors
diff --git a/tests/unit/Makefile b/tests/unit/Makefile
index 881f1cf..f03dd14 100644
--- a/tests/unit/Makefile
+++ b/tests/unit/Makefile
@@ -2,17 +2,29 @@ BUILD ?= build/top_rtl/unit
 SEED ?= 1
 PACKETS ?= 5000
 TOP_RTL = $(filter rtl/% sim/%,$(shell cat tests/unit/files.f))
+SLICE_BUILD ?= build/slice_rtl/unit
+SLICE_SOURCES = $(filter rtl/% sim/% tests/%,$(shell cat tests/unit/mcr_slice_unit.f))
 
-.PHONY: lint run
+.PHONY: lint run run-slice
 
 # the package also holds the slice's constants
 lint:
 	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module mcr_top $(TOP_RTL) tests/unit/stub/mcr_slice.sv
 
 $(BUILD)/unit_sim: $(shell cat tests/unit/files.f)
+	@mkdir -p $(BUILD)
 	verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module mcr_top_unit_tb \
 	  -Wno-fatal -Wno-lint -Wno-style -f tests/unit/files.f --Mdir $(BUILD) -o unit_sim
 
 run: $(BUILD)/unit_sim
 	$(BUILD)/unit_sim +packets=$(PACKETS) +verilator+seed+$(SEED) | tee $(BUILD)/run_$(SEED).log
 	grep -q "UNIT PASS" $(BUILD)/run_$(SEED).log
+
+$(SLICE_BUILD)/slice_sim: $(SLICE_SOURCES) tests/unit/mcr_slice_unit.f
+	@mkdir -p $(SLICE_BUILD)
+	verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module mcr_slice_unit_tb \
+	  -Wno-fatal -Wno-lint -Wno-style -f tests/unit/mcr_slice_unit.f --Mdir $(SLICE_BUILD) -o slice_sim
+
+run-slice: $(SLICE_BUILD)/slice_sim
+	$(SLICE_BUILD)/slice_sim +verilator+seed+$(SEED) | tee $(SLICE_BUILD)/run_$(SEED).log
+	grep -qx PASS $(SLICE_BUILD)/run_$(SEED).log
diff --git a/tests/unit/mcr_slice_unit_tb.sv b/tests/unit/mcr_slice_unit_tb.sv
index ff3cdd7..c7b66b0 100644
--- a/tests/unit/mcr_slice_unit_tb.sv
+++ b/tests/unit/mcr_slice_unit_tb.sv
@@ -8,6 +8,7 @@ module mcr_slice_unit_tb;
   localparam int RATE_WINDOW = 2000;
   localparam int DRAIN_LIMIT = 20000;
   localparam int RATE_TARGET = LANES >= 5 ? 8 : (LANES < 4 ? 2 * LANES : 0);   // none set for 4
+  localparam logic [7:0] LAYOUT_REVISION = 8'd1;
 
   // DUT
   logic         clk = 1'b0;
@@ -274,7 +275,8 @@ module mcr_slice_unit_tb;
       end
       PHASE_REGISTERS: begin
         if (phase_cycle == 200) begin
-          check(read_data[SLICE_CONFIG] == {8'd0, 8'(EGRESS_LATENCY), 8'(JOB_CREDITS), 8'(LANES)}, "CONFIG");
+          check(read_data[SLICE_CONFIG] == {LAYOUT_REVISION, 8'(EGRESS_LATENCY), 8'(JOB_CREDITS), 8'(LANES)},
+                $sformatf("CONFIG %h", read_data[SLICE_CONFIG]));
           check({read_data[SLICE_COPIES_HI][15:0], read_data[SLICE_COPIES_LO]} == 48'(copies_sent), $sformatf("COPIES %0d, sent %0d", read_data[SLICE_COPIES_LO], copies_sent));
           check({read_data[SLICE_PULLS_HI][15:0], read_data[SLICE_PULLS_LO]} == 48'(pulls_seen), $sformatf("PULLS %0d, seen %0d", read_data[SLICE_PULLS_LO], pulls_seen));
           check({read_data[SLICE_EMPTY_HI][15:0], read_data[SLICE_EMPTY_LO]} == 48'(empties_seen), $sformatf("EMPTY %0d, seen %0d", read_data[SLICE_EMPTY_LO], empties_seen));
diff --git a/tests/unit/mcr_top_unit_tb.sv b/tests/unit/mcr_top_unit_tb.sv
index 74f10aa..9c77b00 100644
--- a/tests/unit/mcr_top_unit_tb.sv
+++ b/tests/unit/mcr_top_unit_tb.sv
@@ -7,6 +7,8 @@ module mcr_top_unit_tb;
   localparam bit [3:0] OP_REG_WRITE = 4'h4;
   localparam bit [3:0] OP_REG_READ = 4'h5;
   localparam int READY_CYCLES = 260;      // last cycle of rst_n low to job_ready
+  localparam bit [2:0] TARGET_LAST = 3'd4;
+  localparam bit [7:0] TOP_REVISION = 8'd1;
 
   // DUT
   logic         clk = 1'b0;
@@ -113,6 +115,11 @@ module mcr_top_unit_tb;
   endfunction
 
   function automatic void model_register(bit write, bit [2:0] target, bit [7:0] address);
+    if (write && target > TARGET_LAST) begin
+      drop_packets++;
+      drop_beats++;
+      return;
+    end
     if (target >= 1 && target <= 4)
       slice_accesses[target - 1]++;
     if (!write) begin
@@ -129,7 +136,7 @@ module mcr_top_unit_tb;
       else if (address <= 8'h03)
         expect_word(exact_counters, address[0] ? 32'h0 : (address[1] ? copies_sent[31:0] : jobs_sent[31:0]));
       else if (address == 8'h08)
-        expect_word(1, {16'h0, 8'd12, 8'd5});
+        expect_word(1, {TOP_REVISION, 8'h0, 8'd12, 8'd6});
       else if (address == 8'h09)
         expect_word(exact_counters, 32'hcccc);
       else
@@ -430,6 +437,20 @@ module mcr_top_unit_tb;
     drain();
     check_quiet_counters();
 
+    // writes of every target, alone and cutting a table write at each point
+    for (int target = 0; target < 8; target++) begin
+      for (int cut = 0; cut < 5; cut++) begin
+        if (cut < 4)
+          send_table_write(12'h2a0 + 12'(target), cut);
+        send(1, {OP_REG_WRITE, 1'b0, 3'(target), target == 0 ? 8'h08 : 8'(4 + 2 * (cut % 2)), 48'($urandom)});
+        send(1, {OP_TABLE_READ, 48'h0, 12'h2a0 + 12'(target)});
+        send(1, {OP_REG_READ, 4'h0, 8'h04, 48'h0});
+        send(1, {OP_REG_READ, 4'h0, 8'h06, 48'h0});
+      end
+    end
+    drain();
+    check_quiet_counters();
+
     // random traffic, then the counters when quiet
     for (int packet = 0; packet < packets; packet++)
       send_random_packet();
