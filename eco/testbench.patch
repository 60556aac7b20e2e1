--- a/tb/menkar_teq_tb.sv
+++ b/tb/menkar_teq_tb.sv
@@ -21,6 +21,7 @@
     localparam int EXPECT_LOST = 2;
     localparam int EXPECT_DROPS = 3;
     localparam int EXPECT_READ = 4;
+    localparam int EXPECT_EITHER = 5;
 
     localparam int ACCEPT_EDGE = 3;
 
@@ -52,6 +53,8 @@
     int    drops_max;
     real   reg_period_ns;
     real   reg_phase_ns;
+    bit    clk_hold = 1'b0;
+    real   clk_hold_ns = 0.0;
 
     int errors = 0;
     int cycle = -1000;
@@ -167,6 +170,8 @@
         drops_max = int'(info[11]);
         reg_period_ns = real'(info[12]) / 1000.0;
         reg_phase_ns = real'(info[13]) / 1000.0;
+        if (info[14] != 0)
+            period_ns = real'(info[14]) / 1000.0;
         if (n_cycles > MAX_CYCLES || n_ops > MAX_OPS || n_blocks > MAX_BLOCKS
                 || n_words > MAX_WORDS || required_words == 0) begin
             $display("BENCH FAIL: case %s does not fit the bench", case_name);
@@ -183,9 +188,16 @@
 
     // clocks
 
+    // A stop holds clk low after its falling edge, so no edge is ever short.
     initial begin
         #1;
-        forever #(period_ns / 2.0) clk = ~clk;
+        forever begin
+            #(period_ns / 2.0) clk = ~clk;
+            if (!clk && clk_hold) begin
+                #(clk_hold_ns);
+                clk_hold = 1'b0;
+            end
+        end
     end
 
     initial begin
@@ -238,6 +250,10 @@
             logic [55:0] next;
             cycle++;
             monitor_llr();
+            if (stim_at(cycle)[53]) begin
+                clk_hold = 1'b1;
+                clk_hold_ns = real'(stim_at(cycle)[31:0]) / 1000.0;
+            end
             next = stim_at(cycle + 1);
             in_valid <= next[48];
             in_data <= next[47:0];
@@ -406,10 +422,16 @@
             fail($sformatf("no response to register operation %0d", expect_op[reg_edge]));
         end else begin
             seen_rdata[reg_edge] = rsp_out_rdata;
-            if (rsp_out_error !== expect_error[reg_edge])
+            if (kind != EXPECT_EITHER && rsp_out_error !== expect_error[reg_edge])
                 fail($sformatf("register operation %0d: error %0b, expected %0b",
                                expect_op[reg_edge], rsp_out_error, expect_error[reg_edge]));
-            if (kind == EXPECT_DROPS) begin
+
+            // a refusal or the expected value, where the timing leaves both open
+            if (kind == EXPECT_EITHER && rsp_out_error) begin
+                if (rsp_out_rdata !== '0)
+                    fail($sformatf("register operation %0d: refused with rdata %h",
+                                   expect_op[reg_edge], rsp_out_rdata));
+            end else if (kind == EXPECT_DROPS) begin
                 if (rsp_out_rdata !== dropped[15:0])
                     fail($sformatf("STAT_DROPS reads %0d, but %0d blocks are missing",
                                    rsp_out_rdata, dropped));
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -12,9 +12,11 @@
    * - file
      - content
    * - ``NAME.info.hex``
-     - lengths, limits and the expected drop range, 32 bits a line
+     - lengths, limits and the expected drop range, 32 bits a line, and in
+       word 14 the ``clk`` period in ps where a case sets its own
    * - ``NAME.stim.hex``
-     - one line per ``clk`` cycle: rst_n low (bit 52), ``llr_ready`` (49),
+     - one line per ``clk`` cycle: ``clk`` stops after this cycle (bit 53,
+       for the time in ps in bits 31 to 0), rst_n low (52), ``llr_ready`` (49),
        ``in_valid`` (48) and ``in_data``
    * - ``NAME.ops.hex``
      - register operations in order, with their expected responses
@@ -108,6 +110,48 @@
      - 8
      - 1832
      - 183 / 2 of 5120
+   * - ``stopped_commit``
+     - reg_rst_n while clk is stopped with a commit in the crossing, stops swept over the synchronizer, refusals until the commit completes
+     - 8080
+     - 8
+     - 128
+     - 8 / 0 of 160
+   * - ``stopped_snapshot``
+     - reg_rst_n while clk is stopped with a snapshot in the crossing, stops swept over the synchronizer, then a commit and a snapshot accepted while clk is stopped
+     - 8880
+     - 9
+     - 144
+     - 40 / 0 of 1280
+   * - ``slow_resets``
+     - clk at 100 ns: reg_rst_n right after the write, while the register reads 3, while it reads 2 and just after it reads 0, for a commit and a snapshot
+     - 6000
+     - 5
+     - 80
+     - 3 / 0 of 160
+   * - ``nominal_resets``
+     - each reset alone in mid-traffic with transfers on edge 3, a commit and a snapshot written while rst_n is low, rst_n during a clk stop with a commit in the crossing and with a snapshot before and after the clk side takes it
+     - 10234
+     - 10
+     - 1728
+     - 244 / 4 of 7680
+   * - ``slow_traffic``
+     - as nominal_resets, with clk at 100 ns
+     - 9438
+     - 10
+     - 1728
+     - 158 / 2 of 5120
+   * - ``acknowledged_reset``
+     - rst_n while clk is stopped with the commit applied and its acknowledge up, after the same stop without a reset
+     - 6020
+     - 4
+     - 64
+     - 4 / 0 of 160
+   * - ``reset_after_apply``
+     - rst_n just after the clk side applies a commit, with the commit level still high when the clk side leaves reset
+     - 4200
+     - 3
+     - 48
+     - 4 / 1 of 160
 
 What the cases leave out
 ------------------------
@@ -127,4 +171,15 @@
 
 ``reg_clk`` keeps one phase against ``clk`` in every run except
 ``resets`` with ``+domain=reg``, where its period is 25.13 ns so that the
-phase drifts. Scan and ``test_mode`` are held at 0 throughout.
+phase drifts, ``slow_resets`` and ``slow_traffic``, where ``clk`` runs at
+100 ns, and the runs with ``clk`` stops. A stop holds ``clk`` low after a
+falling edge, so the phase after it differs. Scan and ``test_mode`` are
+held at 0 throughout.
+
+The stops that catch a request inside the ``clk`` side's synchronizer are
+swept from 8 to 20 cycles after the write in ``stopped_commit`` and
+``stopped_snapshot``, since where the synchronizer ends cannot be seen at
+the ports. The stops that hold an acknowledge up were found by trial, and a
+read while ``clk`` is stopped confirms each. With ``clk`` at 100 ns a
+commit or snapshot may end before edge 3 after a ``reg_rst_n`` that follows
+its first read, so there the checks accept a refusal or the new value.
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -35,7 +35,6 @@
 COMMIT_NOMINAL = 10
 COMMIT_MARGIN = 64
 REG_CYCLE = 4
-ACCESS_CYCLES = 8 * REG_CYCLE
 LATENCY_LIMIT = 600
 
 # Nominal output timing, for the FIFO and for reset cuts
@@ -58,6 +57,7 @@
 EXPECT_ERROR = 1
 EXPECT_LOST = 2
 EXPECT_DROPS = 3
+EXPECT_EITHER = 5
 
 MAGIC = 0x4D540002
 
@@ -210,6 +210,9 @@
         self.reg_phase_ps = 7300
         self.sent = (1, RING_SETS['apsk32_34'][1])
         self.edge_blocks = []
+        self.clk_period_ps = 0
+        self.reg_cycle = REG_CYCLE
+        self.clock_stops = {}
 
     # traffic
 
@@ -337,11 +340,11 @@
                                  % (self.name, at, self.cursor))
             self.cursor = at
         if duration is None:
-            duration = ACCESS_CYCLES + 4 * REG_CYCLE * hop
+            duration = 8 * self.reg_cycle + 4 * self.reg_cycle * hop
             if kind == POLL:
                 duration *= 3
             if kind == NOWAIT:
-                duration = REG_CYCLE
+                duration = self.reg_cycle
         self.ops.append({'at': at or 0, 'kind': kind, 'hop': hop, 'write': write,
                          'addr': address, 'wdata': wdata & 0xFFFF, 'expect': expect,
                          'rdata': rdata if callable(rdata) else rdata & 0xFFFF, 'rmask': rmask, 'down_rdata': down_rdata,
@@ -368,14 +371,29 @@
     def wait_commit_done(self, tries=250, **options):
         self.op(POLL, COMMIT, 0, 0, EXPECT_OK, 0, 0x3, tries=tries, **options)
 
-    def commit(self, at, **options):
-        """COMMIT write at clk cycle at; the model sees it nominally 10 cycles later."""
+    def commit(self, at, model_at=None, acknowledged=False, **options):
+        """COMMIT write at clk cycle at; the model sees it nominally 10 cycles later.
+
+        A commit held by a clock stop or a reset goes to the model at model_at instead. An
+        acknowledged one has been applied by the clk side when rst_n comes, which the model
+        cannot see with no opening after it, so it is not taken again after the reset and
+        its window is not checked.
+        """
         self.write(COMMIT, 1, at=at, **options)
-        self.commits.append({'at': at, 'set': registers_to_set(self.shadow)})
+        self.commits.append({'at': at if model_at is None else model_at,
+                             'set': registers_to_set(self.shadow),
+                             'acknowledged': acknowledged})
         return self.applied(len(self.commits) - 1)
 
-    def reg_reset(self, cycles=3, at=None):
-        self.op(REG_RESET, wdata=cycles, at=at, duration=(cycles + 2) * REG_CYCLE)
+    def reg_reset(self, cycles=3, at=None, tries=0):
+        self.op(REG_RESET, wdata=cycles, at=at, tries=tries,
+                duration=(cycles + 2) * self.reg_cycle)
+
+    def stop_clock(self, cycle, nanoseconds):
+        """clk stops low after the given cycle and starts again after the given time."""
+        if self.valid[cycle]:
+            raise ValueError('%s: clk stops in a cycle with in_valid high' % self.name)
+        self.clock_stops[cycle] = int(nanoseconds * 1000)
 
     def snapshot_reads(self, reads, **options):
         self.write(SNAPSHOT, 1, **options)
@@ -411,6 +429,9 @@
         if len(applied) < len(commits):
             if len(commits) - len(applied) > 1:
                 raise ValueError('%s: more than one commit pending at a reset' % self.name)
+            number = commits[-1][2]
+            if number is not None and self.commits[number].get('acknowledged'):
+                return None
             return {'set': commits[-1][1]}
         return None
 
@@ -428,6 +449,8 @@
     def check_commit(self, index):
         """A commit must give the same sets anywhere in its window."""
         commit = self.commits[index]
+        if commit.get('acknowledged'):
+            return
         segment = self.segment_of(commit['at'] + COMMIT_NOMINAL)
         origin, end = self.segments()[segment]
         nominal = self.assign(segment)[1]
@@ -652,7 +675,11 @@
                     word = int(self.rng.integers(0, 1 << 48, dtype=np.uint64))
                 else:
                     word = pack_pair(data)
-                value = (self.reset[t] << 52 | self.ready[t] << 49
+                stop = 0
+                if t in self.clock_stops:
+                    stop = 1
+                    word = self.clock_stops[t]
+                value = (stop << 53 | self.reset[t] << 52 | self.ready[t] << 49
                          | self.valid[t] << 48 | word)
                 out.write('%014x\n' % value)
 
@@ -687,6 +714,8 @@
                 drops_min if self.expect_drops else 0,
                 drops_max if self.expect_drops else 0,
                 self.reg_period_ps, self.reg_phase_ps]
+        if self.clk_period_ps:
+            info.append(self.clk_period_ps)
         with open(path + '.info.hex', 'w') as out:
             out.write(header)
             for value in info:
@@ -1344,8 +1373,472 @@
                   'on the first accepting edge')
 
 
+def radii_set(base, index):
+    """The base set with its rings moved by index steps, so each commit shows in the LLRs."""
+    coef_set = dict(base)
+    coef_set['radius'] = [base['radius'][0] + 24 * index, base['radius'][1] + 36 * index,
+                          base['radius'][2] - 28 * index]
+    return coef_set
+
+
+def write_radii(case, coef_set):
+    for k in range(3):
+        case.write(RADIUS1 + k, coef_set['radius'][k])
+
+
+STOP_OFFSETS = list(range(8, 22, 2))
+RESET_AFTER_APPLY = 20
+
+
+def stopped_commit():
+    case = Case('stopped_commit', 720, seed=112)
+    base = fitted('apsk32_34', case.transponder)
+    bring_up(case, base, 560)
+    period = 920
+    opening = 720
+    case.extend(opening + period * (len(STOP_OFFSETS) + 1))
+    case.carrier(opening, opening + 16)
+
+    # COMMIT write, clk stops k cycles later, reg_rst_n while it is stopped
+    for index, offset in enumerate(STOP_OFFSETS):
+        coef_set = radii_set(base, index + 1)
+        write_radii(case, coef_set)
+        opening += period
+        at = opening - 300
+        case.commit(at, kind=NOWAIT)
+        case.stop_clock(at + offset, 1500)
+        case.reg_reset(2, tries=2)
+        case.write(RADIUS1 + 1, 1500, expect=EXPECT_ERROR)
+        case.read(COMMIT, 2, 0x3)
+        case.write(COMMIT, 1, expect=EXPECT_ERROR)
+        case.write(RADIUS1, 100, expect=EXPECT_ERROR)
+        case.read(RADIUS1 + 1, coef_set['radius'][1])
+        case.cursor = at + offset + 1
+        case.wait_commit_done(at=opening + 40)
+        case.carrier(opening, opening + 16)
+    case.finish()
+    return case, ('reg_rst_n while clk is stopped with a commit in the crossing, stops '
+                  'swept over the synchronizer, refusals until the commit completes')
+
+
+def opened_before(at):
+    return lambda blocks: sum(1 for block in blocks if block['opening'] < at)
+
+
+def recip_before(at):
+    return lambda blocks: [block for block in blocks if block['opening'] < at][-1]['recip']
+
+
+def stopped_snapshot():
+    case = Case('stopped_snapshot', 720, seed=113)
+    base = fitted('apsk32_34', case.transponder)
+    bring_up(case, base, 560)
+    period = 720
+    opening = 720
+    case.extend(opening + period * (len(STOP_OFFSETS) + 1) + 2400)
+    case.carrier(opening, opening + 16)
+    at = opening + 640
+    case.snapshot_reads([(STAT_BLOCKS, opened_before(at), 0xFFFF, EXPECT_OK),
+                         (STAT_RECIP, recip_before(at), 0xFFFF, EXPECT_OK)], at=at)
+
+    # SNAPSHOT write, clk stops k cycles later, reg_rst_n while it is stopped
+    for offset in STOP_OFFSETS:
+        opening += period
+        case.carrier(opening, opening + 16)
+        at = opening + 640
+        case.write(SNAPSHOT, 1, at=at, kind=NOWAIT)
+        case.stop_clock(at + offset, 1500)
+        case.reg_reset(2, tries=2)
+        case.read(STAT_BLOCKS, expect=EXPECT_ERROR)
+        case.read(SNAPSHOT, 2, 0x3)
+        case.write(SNAPSHOT, 1, expect=EXPECT_ERROR)
+        case.read(STAT_RECIP, expect=EXPECT_ERROR)
+        case.read(ID, ID_VALUE)
+        case.cursor = at + offset + 1
+        case.op(POLL, SNAPSHOT, 0, 0, EXPECT_OK, 0, 0x3, tries=16, at=at + offset + 1)
+        case.read(STAT_BLOCKS, opened_before(at))
+        case.read(STAT_RECIP, recip_before(at - 600))
+
+    # COMMIT and SNAPSHOT accepted while clk is stopped, then reg_rst_n, then clk again
+    coef_set = radii_set(base, 3)
+    stop = opening + period + 4
+    case.stop_clock(stop, 4000)
+    case.cursor = stop
+    case.write(RADIUS1, coef_set['radius'][0], at=stop)
+    case.write(RADIUS1 + 1, coef_set['radius'][1])
+    case.read(STAT_BLOCKS, opened_before(opening + 640))
+    case.write(RADIUS1 + 2, coef_set['radius'][2])
+    case.cursor = stop
+    case.commit(stop)
+    case.read(COMMIT, 3, 0x3)
+    case.write(RADIUS1 + 2, 900, expect=EXPECT_ERROR)
+    case.write(COMMIT, 1, expect=EXPECT_ERROR)
+    case.read(RADIUS1 + 2, coef_set['radius'][2])
+    case.write(SNAPSHOT, 1)
+    case.read(SNAPSHOT, 3, 0x3)
+    case.read(STAT_BLOCKS, expect=EXPECT_ERROR)
+    case.write(SNAPSHOT, 1, expect=EXPECT_ERROR)
+    case.reg_reset(2)
+    case.read(STAT_DROPS, expect=EXPECT_ERROR)
+    case.read(COMMIT, 2, 0x3)
+    case.read(SNAPSHOT, 2, 0x3)
+    case.write(LIN_M1_I, 0x123, expect=EXPECT_ERROR)
+    case.read(STAT_ERRORS, expect=EXPECT_ERROR)
+    case.cursor = stop + 1
+    case.wait_commit_done(at=stop + 1, tries=16)
+    case.op(POLL, SNAPSHOT, 0, 0, EXPECT_OK, 0, 0x3, tries=16)
+    case.read(STAT_BLOCKS, opened_before(stop))
+    case.carrier(stop + 200, stop + 216)
+    status_check(case, stop + 1200)
+    case.finish()
+    return case, ('reg_rst_n while clk is stopped with a snapshot in the crossing, stops '
+                  'swept over the synchronizer, then a commit and a snapshot accepted while '
+                  'clk is stopped')
+
+
+SLOW_CLK_PS = 100000
+
+
+def slow_snapshot(case, at, phase):
+    """A snapshot with reg_rst_n at one phase, then its status against the model.
+
+    The level crosses each way through a synchronizer in a clock four times slower than
+    reg_clk, so a status read on edge 3 right after the write is refused for certain. In
+    the later phases the snapshot may have finished by edge 3, and the read may be refused
+    or return the new snapshot, never the old one.
+    """
+    blocks = opened_before(at)
+    if phase == 'written':
+        case.write(SNAPSHOT, 1, at=at, kind=NOWAIT)
+        case.reg_reset(2, tries=2)
+        case.read(STAT_BLOCKS, expect=EXPECT_ERROR)
+        case.read(SNAPSHOT, 0, 0x1)
+    elif phase == 'requested':
+        case.write(SNAPSHOT, 1, at=at)
+        case.read(SNAPSHOT, 3, 0x3)
+        case.reg_reset(2)
+        case.read(STAT_BLOCKS, blocks, expect=EXPECT_EITHER)
+        case.read(SNAPSHOT, 0, 0x1)
+    elif phase == 'acknowledged':
+        case.write(SNAPSHOT, 1, at=at)
+        case.op(POLL, SNAPSHOT, 0, 0, EXPECT_OK, 2, 0x3, tries=12)
+        case.reg_reset(2)
+        case.read(STAT_BLOCKS, blocks, expect=EXPECT_EITHER)
+        case.read(SNAPSHOT, 0, 0x1)
+    else:
+        case.write(SNAPSHOT, 1, at=at)
+        case.op(POLL, SNAPSHOT, 0, 0, EXPECT_OK, 0, 0x3, tries=12)
+        case.reg_reset(2)
+        case.read(STAT_BLOCKS, blocks)
+        case.read(SNAPSHOT, 0, 0x3)
+    case.op(POLL, SNAPSHOT, 0, 0, EXPECT_OK, 0, 0x3, tries=12)
+    case.read(STAT_BLOCKS, blocks)
+    case.read(STAT_RECIP, recip_before(at - 600))
+
+
+def slow_resets():
+    case = Case('slow_resets', 6000, seed=114)
+    case.clk_period_ps = SLOW_CLK_PS
+    case.reg_cycle = 1
+    base = fitted('apsk32_34', case.transponder)
+    bring_up(case, base, 140)
+    case.carrier(300, 316)
+    slow_snapshot(case, 1000, 'written')
+
+    # reg_rst_n right after the COMMIT write, the input idle
+    coef_set = radii_set(base, 1)
+    write_radii(case, coef_set)
+    case.commit(1300, kind=NOWAIT)
+    case.reg_reset(2, tries=2)
+    case.write(RADIUS1 + 1, 1500, expect=EXPECT_ERROR)
+    # the commit may have ended since edge 3
+    case.read(COMMIT, 0, 0x1)
+    case.read(RADIUS1 + 1, coef_set['radius'][1])
+    case.wait_commit_done(tries=16)
+    case.carrier(1500, 1516)
+
+    # reg_rst_n while COMMIT reads 3, the commit pending for the next opening
+    coef_set = radii_set(base, 2)
+    write_radii(case, coef_set)
+    case.commit(1800)
+    case.read(COMMIT, 3, 0x3)
+    case.reg_reset(2)
+    case.write(RADIUS1, 100, expect=EXPECT_ERROR)
+    case.read(COMMIT, 2, 0x3)
+    case.write(COMMIT, 1, expect=EXPECT_ERROR)
+    case.write(CTRL, 0, expect=EXPECT_ERROR)
+    case.read(RADIUS1, coef_set['radius'][0])
+    case.wait_commit_done(at=2140, tries=16)
+    case.carrier(2100, 2116)
+    slow_snapshot(case, 2800, 'requested')
+
+    # reg_rst_n while COMMIT reads 2
+    coef_set = radii_set(base, 3)
+    write_radii(case, coef_set)
+    case.commit(3100)
+    case.op(POLL, COMMIT, 0, 0, EXPECT_OK, 2, 0x3, tries=12)
+    case.reg_reset(2)
+    # bit 1 may have cleared since the poll
+    case.read(COMMIT, 0, 0x1)
+    case.wait_commit_done(tries=16)
+    case.write(RADIUS1 + 2, 1200)
+    case.read(RADIUS1 + 2, 1200)
+    case.write(RADIUS1 + 2, coef_set['radius'][2])
+    case.carrier(3300, 3316)
+    slow_snapshot(case, 4000, 'acknowledged')
+
+    # reg_rst_n just after COMMIT reads 0
+    coef_set = radii_set(base, 4)
+    write_radii(case, coef_set)
+    case.commit(4300)
+    case.wait_commit_done(tries=16)
+    case.reg_reset(2)
+    case.write(RADIUS1, 300)
+    case.read(COMMIT, 0, 0x3)
+    case.read(RADIUS1, 300)
+    case.carrier(4500, 4516)
+    slow_snapshot(case, 5200, 'ready')
+    case.finish()
+    return case, ('clk at 100 ns: reg_rst_n right after the write, while the register reads '
+                  '3, while it reads 2 and just after it reads 0, for a commit and a snapshot')
+
+
+def opened_between(start, at):
+    return lambda blocks: sum(1 for block in blocks if start <= block['opening'] < at)
+
+
+def clear_commit_time(case, earliest):
+    """The first time from earliest at which a commit of the shadow values is clear."""
+    at = earliest
+    while True:
+        case.commits.append({'at': at, 'set': registers_to_set(case.shadow)})
+        try:
+            case.check_commit(len(case.commits) - 1)
+            return at
+        except ValueError:
+            at += 4
+        finally:
+            case.commits.pop()
+
+
+def traffic_resets(name, seed, clk_period_ps, reg_cycle, taken_stop):
+    """Each reset alone in mid-traffic with transfers on edge 3, and rst_n at the phases of
+    a commit and a snapshot held by a clk stop.
+
+    taken_stop is the clk cycle after the SNAPSHOT write at which the clk side has taken the
+    snapshot and still holds its acknowledge. It was found by trial, and a read while clk is
+    stopped confirms the phase.
+    """
+    case = Case(name, 4000, seed=seed)
+    case.clk_period_ps = clk_period_ps
+    case.reg_cycle = reg_cycle
+    base = fitted('apsk32_34', case.transponder)
+    stop_ns = 6000
+    bring_up(case, base, 140 * reg_cycle)
+    start = 200 * reg_cycle + 100
+    case.carrier(start, start + 3 * 256)
+
+    # reg_rst_n alone mid-traffic, a shadow write and then a commit on edge 3
+    case.reg_reset(3, at=start + 300)
+    case.write(RADIUS1, radii_set(base, 1)['radius'][0])
+    case.read(RADIUS1, radii_set(base, 1)['radius'][0])
+    case.reg_reset(3)
+    case.read(STAT_BLOCKS, 0)
+    case.write(RADIUS1 + 1, radii_set(base, 1)['radius'][1])
+    case.write(RADIUS1 + 2, radii_set(base, 1)['radius'][2])
+    at = clear_commit_time(case, case.cursor + 8 * reg_cycle)
+    case.reg_reset(3, at=at)
+    case.commit(None, model_at=at)
+    case.wait_commit_done()
+    status_check_at = start + 3 * 256 + 700
+    case.snapshot_reads([(STAT_BLOCKS, 3, 0xFFFF, EXPECT_OK)], at=status_check_at)
+
+    # rst_n alone mid-traffic, the register port used while it is low, a pair on edge 3
+    second = status_check_at + 200
+    case.extend(second + 4000)
+    case.carrier(second, second + 700)
+    origin = case.rst_pulse(second + 400, 8)
+    case.write(CUB_M1_I, 0x077, at=second + 400)
+    case.read(CUB_M1_I, 0x077)
+    case.read(STAT_BLOCKS, 3)
+    case.carrier(origin, origin + 2 * 256)
+    case.write(CUB_M1_I, set_registers(base)[CUB_M1_I])
+    at = clear_commit_time(case, max(case.cursor, origin + 3 * 256 + 100))
+    case.commit(at)
+    case.wait_commit_done()
+
+    # COMMIT and SNAPSHOT written while rst_n is low: both wait for the clk side
+    third = at + 1000
+    low = 60 * reg_cycle
+    origin = case.rst_pulse(third, low)
+    case.valid[third:origin] = 0
+    coef_set = radii_set(base, 2)
+    write_radii(case, coef_set)
+    case.cursor = max(case.cursor, third)
+    case.commit(case.cursor, model_at=origin + 70)
+    case.read(COMMIT, 3, 0x3)
+    case.write(SNAPSHOT, 1)
+    case.read(SNAPSHOT, 3, 0x3)
+    case.read(STAT_BLOCKS, expect=EXPECT_ERROR)
+    case.write(RADIUS1, 100, expect=EXPECT_ERROR)
+    assert case.cursor < third + low, (case.cursor, third + low)
+    case.wait_commit_done(at=origin, tries=40)
+    case.op(POLL, SNAPSHOT, 0, 0, EXPECT_OK, 0, 0x3, tries=12)
+    case.read(STAT_BLOCKS, 0)
+    opening = origin + 300
+    case.carrier(opening, opening + 16)
+
+    # rst_n while clk is stopped and the commit is still in the crossing: taken again
+    coef_set = radii_set(base, 3)
+    at = opening + 900
+    case.cursor = max(case.cursor, at - 60 * reg_cycle)
+    write_radii(case, coef_set)
+    stop = at + 2
+    case.extend(stop + 1500)
+    origin = case.rst_pulse(stop + 1, 8)
+    case.valid[stop + 1:origin] = 0
+    case.stop_clock(stop, stop_ns)
+    case.commit(at, model_at=origin + 70)
+    case.read(COMMIT, 3, 0x3, tries=24)
+    case.write(CUB_M1_I + 1, 0x055, expect=EXPECT_ERROR)
+    case.cursor = stop + 1
+    case.wait_commit_done(at=stop + 1, tries=40)
+    opening = origin + 300
+    case.carrier(opening, opening + 16)
+
+    # the same for a snapshot, and rst_n once the clk side has taken it
+    at = opening + 900
+    case.cursor = max(case.cursor, at)
+    stop = at + 2
+    case.extend(stop + 1500)
+    origin = case.rst_pulse(stop + 1, 8)
+    case.valid[stop + 1:origin] = 0
+    case.stop_clock(stop, stop_ns)
+    case.write(SNAPSHOT, 1, at=at)
+    case.read(SNAPSHOT, 3, 0x3, tries=24)
+    case.read(STAT_RECIP, expect=EXPECT_ERROR)
+    case.cursor = stop + 1
+    case.op(POLL, SNAPSHOT, 0, 0, EXPECT_OK, 0, 0x3, tries=40, at=stop + 1)
+    case.read(STAT_BLOCKS, 0)
+    opening = origin + 300
+    case.carrier(opening, opening + 16)
+
+    at = opening + 900
+    case.cursor = max(case.cursor, at)
+    stop = at + taken_stop
+    case.extend(stop + 1500)
+    origin = case.rst_pulse(stop + 1, 8)
+    case.valid[stop + 1:origin] = 0
+    case.stop_clock(stop, stop_ns)
+    case.write(SNAPSHOT, 1, at=at)
+    case.read(SNAPSHOT, 2, 0x3, tries=24)
+    case.read(STAT_RECIP, expect=EXPECT_ERROR)
+    case.cursor = stop + 1
+    case.op(POLL, SNAPSHOT, 0, 0, EXPECT_OK, 0, 0x3, tries=40, at=stop + 1)
+    case.read(STAT_BLOCKS, 1)
+    case.finish()
+    return case
+
+
+def nominal_resets():
+    case = traffic_resets('nominal_resets', 115, 0, REG_CYCLE, 20)
+    return case, ('each reset alone in mid-traffic with transfers on edge 3, a commit and a '
+                  'snapshot written while rst_n is low, rst_n during a clk stop with a commit '
+                  'in the crossing and with a snapshot before and after the clk side takes it')
+
+
+def slow_traffic():
+    case = traffic_resets('slow_traffic', 116, SLOW_CLK_PS, 1, 4)
+    return case, ('as nominal_resets, with clk at 100 ns')
+
+
+def acknowledged_reset():
+    """rst_n with the commit applied and its acknowledge up, held there by a clk stop.
+
+    The stop comes 20 cycles after the COMMIT write, found by trial. The first commit has no
+    reset and shows by its read while clk is stopped that the acknowledge is up then.
+    """
+    case = Case('acknowledged_reset', 2800, seed=117)
+    base = fitted('apsk32_34', case.transponder)
+    bring_up(case, base, 560)
+    case.carrier(720, 736)
+
+    # stop with the acknowledge up, no reset: the commit completes once clk runs
+    coef_set = radii_set(base, 1)
+    write_radii(case, coef_set)
+    at = 1800
+    stop = at + 20
+    case.stop_clock(stop, 6000)
+    case.commit(at)
+    case.read(COMMIT, 2, 0x3, tries=24)
+    case.write(CUB_M1_I + 1, 0x055, expect=EXPECT_ERROR)
+    case.cursor = stop + 1
+    case.wait_commit_done(at=stop + 1, tries=40)
+    case.carrier(2000, 2016)
+
+    # the same stop with rst_n: the sets stay cleared and COMMIT reads 2 until clk runs
+    coef_set = radii_set(base, 2)
+    write_radii(case, coef_set)
+    at = 3000
+    stop = at + 20
+    case.extend(stop + 3000)
+    origin = case.rst_pulse(stop + 1, 8)
+    case.stop_clock(stop, 6000)
+    case.commit(at, model_at=stop - 12, acknowledged=True)
+    case.read(COMMIT, 2, 0x3, tries=24)
+    case.write(CUB_M1_I + 1, 0x055, expect=EXPECT_ERROR)
+    case.read(COMMIT, 2, 0x3)
+    case.cursor = stop + 1
+    case.wait_commit_done(at=stop + 1, tries=40)
+    case.carrier(origin + 300, origin + 316)
+
+    # a new commit after rst_n
+    at = clear_commit_time(case, origin + 1200)
+    case.commit(at)
+    case.wait_commit_done()
+    case.carrier(at + 300, at + 316)
+    case.finish()
+    return case, ('rst_n while clk is stopped with the commit applied and its acknowledge up, '
+                  'after the same stop without a reset')
+
+
+def reset_after_apply():
+    """rst_n a few cycles after the clk side applies a commit, before the register side has seen
+    the acknowledge, with clk running at its nominal period.
+
+    The clk side leaves reset while the commit level is still high, so its restarted synchronizer
+    must not be taken as a fallen level: the acknowledge stays up and the commit is not applied
+    again. The offset after the COMMIT write was found by trial, past the apply edge at which either
+    outcome is allowed.
+    """
+    case = Case('reset_after_apply', 3600, seed=118)
+    base = fitted('apsk32_34', case.transponder)
+    bring_up(case, base, 560)
+    case.carrier(720, 736)
+
+    # the committed set would show in the block after the reset if it were applied again
+    coef_set = radii_set(base, 1)
+    write_radii(case, coef_set)
+    at = 1800
+    case.extend(at + 2400)
+    origin = case.rst_pulse(at + RESET_AFTER_APPLY, 2)
+    case.commit(at, acknowledged=True)
+    case.wait_commit_done(tries=40)
+    case.carrier(origin + 300, origin + 316)
+
+    # a new commit after rst_n
+    at = clear_commit_time(case, origin + 1200)
+    case.commit(at)
+    case.wait_commit_done()
+    case.carrier(at + 300, at + 316)
+    case.finish()
+    return case, ('rst_n just after the clk side applies a commit, with the commit level still '
+                  'high when the clk side leaves reset')
+
+
 BUILDERS = [workload, duty, commits, resets_clk, resets_reg, stall, noise, corners, chain,
-            limits, carried]
+            limits, carried, stopped_commit, stopped_snapshot, slow_resets, nominal_resets,
+            slow_traffic, acknowledged_reset, reset_after_apply]
 
 
 def write_readme(summaries):
@@ -1364,9 +1857,11 @@
         '   * - file',
         '     - content',
         '   * - ``NAME.info.hex``',
-        '     - lengths, limits and the expected drop range, 32 bits a line',
+        '     - lengths, limits and the expected drop range, 32 bits a line, and in',
+        '       word 14 the ``clk`` period in ps where a case sets its own',
         '   * - ``NAME.stim.hex``',
-        '     - one line per ``clk`` cycle: rst_n low (bit 52), ``llr_ready`` (49),',
+        '     - one line per ``clk`` cycle: ``clk`` stops after this cycle (bit 53,',
+        '       for the time in ps in bits 31 to 0), rst_n low (52), ``llr_ready`` (49),',
         '       ``in_valid`` (48) and ``in_data``',
         '   * - ``NAME.ops.hex``',
         '     - register operations in order, with their expected responses',
@@ -1424,7 +1919,18 @@
         '',
         '``reg_clk`` keeps one phase against ``clk`` in every run except',
         '``resets`` with ``+domain=reg``, where its period is 25.13 ns so that the',
-        'phase drifts. Scan and ``test_mode`` are held at 0 throughout.',
+        'phase drifts, ``slow_resets`` and ``slow_traffic``, where ``clk`` runs at',
+        '100 ns, and the runs with ``clk`` stops. A stop holds ``clk`` low after a',
+        'falling edge, so the phase after it differs. Scan and ``test_mode`` are',
+        'held at 0 throughout.',
+        '',
+        'The stops that catch a request inside the ``clk`` side\'s synchronizer are',
+        'swept from 8 to 20 cycles after the write in ``stopped_commit`` and',
+        '``stopped_snapshot``, since where the synchronizer ends cannot be seen at',
+        'the ports. The stops that hold an acknowledge up were found by trial, and a',
+        'read while ``clk`` is stopped confirms each. With ``clk`` at 100 ns a',
+        'commit or snapshot may end before edge 3 after a ``reg_rst_n`` that follows',
+        'its first read, so there the checks accept a refusal or the new value.',
     ]
     with open(os.path.join(CASE_DIR, 'README.rst'), 'w') as out:
         out.write('\n'.join(lines) + '\n')
