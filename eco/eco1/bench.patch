--- a/tb/price_index_tb.sv
+++ b/tb/price_index_tb.sv
@@ -75,6 +75,7 @@
   logic [159:0] expected [EXPECT_DEPTH];
 
   string        test_name;
+  string        cases_folder;
   string        stim_file;
   string        expect_file;
   real          period_ns;
@@ -95,6 +96,7 @@
   int           queue_head;
   int           queue_count;
   int           records;
+  int           removals;
   int           packets;
   int           latency_min;
   int           latency_max;
@@ -142,11 +144,11 @@
   endfunction
 
   task automatic show_record(input string label, input logic valid, input logic [127:0] data);
-    $display("  %s valid %b kind %0d side %0d instrument %0d flag %0d status %0d reserved %0d",
+    $display("  %s valid %b kind %0d side %0d instrument %0d flag %0d status %0d removal %0d",
              label, valid, data[127:126], data[125], data[124:119], data[118], data[117:115],
-             data[114:112]);
-    $display("           price %h quantity %h orders %h level sequence %h sequence %h",
-             data[111:80], data[79:48], data[47:32], data[31:16], data[15:0]);
+             data[112]);
+    $display("           reserved %0d price %h quantity %h orders %h level sequence %h sequence %h",
+             data[114:113], data[111:80], data[79:48], data[47:32], data[31:16], data[15:0]);
   endtask
 
   // The core clock need not stop for a scan capture, so clk toggles at its own
@@ -245,6 +247,8 @@
     // Latency from the packet queue, independent of the expected records
     if (tob_valid === 1'b1) begin
       records++;
+      if (tob_data[112] === 1'b1)
+        removals++;
       if (queue_count == 0) begin
         fail($sformatf("cycle %0d: record without a packet", cycle));
       end else begin
@@ -368,8 +372,8 @@
   task automatic load_cases();
     stimulus[0] = '0;
     expected[0] = '0;
-    stim_file = {"tests/cases/", test_name, ".stim.hex"};
-    expect_file = {"tests/cases/", test_name, ".expect.hex"};
+    stim_file = {cases_folder, "/", test_name, ".stim.hex"};
+    expect_file = {cases_folder, "/", test_name, ".expect.hex"};
     $readmemh(stim_file, stimulus);
     $readmemh(expect_file, expected);
 
@@ -424,6 +428,7 @@
     queue_head = 0;
     queue_count = 0;
     records = 0;
+    removals = 0;
     packets = 0;
     latency_min = 0;
     latency_max = 0;
@@ -447,6 +452,10 @@
     half_period_ns = period_ns / 2.0;
     $display("run %s, clock period %0.4f ns", test_name, period_ns);
 
+    // Release 1.2 reads the cases of the patched copy, made by its own model
+    if (!$value$plusargs("cases=%s", cases_folder))
+      cases_folder = "build/eco1/src/tests/cases";
+
     load_cases();
     if (errors == 0 && stim_kind(stimulus[1]) != STIM_RESET)
       fail("stimulus does not open with a reset");
@@ -496,7 +505,8 @@
     if (latency_min != latency_max)
       fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
 
-    $display("%0d packets, %0d records, %0d errors", packets, records, errors);
+    $display("%0d packets, %0d records, %0d with the removal flag, %0d errors", packets, records,
+             removals, errors);
     $display("FIGURE latency_cycles %0d", latency_max);
     if (window_end > window_start) begin
       if (window_records == 0)
--- a/model/price_index_model.py
+++ b/model/price_index_model.py
@@ -72,12 +72,13 @@
 
 
 def record(kind, side, instrument, valid=0, status=0, price=0, quantity=0,
-           order_count=0, level_sequence=0, sequence=0):
+           order_count=0, level_sequence=0, sequence=0, removal=0):
     return ((kind & 0x3) << 126
             | (side & 0x1) << 125
             | (instrument & 0x3F) << 119
             | (valid & 0x1) << 118
             | (status & 0x7) << 115
+            | (removal & 0x1) << 112
             | (price & MASK32) << 80
             | (quantity & MASK32) << 48
             | (order_count & MASK16) << 32
@@ -104,7 +105,8 @@
         "instrument":     (value >> 119) & 0x3F,
         "valid":          (value >> 118) & 0x1,
         "status":         (value >> 115) & 0x7,
-        "reserved":       (value >> 112) & 0x7,
+        "reserved":       (value >> 113) & 0x3,
+        "removal":        (value >> 112) & 0x1,
         "price":          (value >> 80) & MASK32,
         "quantity":       (value >> 48) & MASK32,
         "order_count":    (value >> 32) & MASK16,
@@ -267,15 +269,16 @@
                       price=self.anchor[instrument] if valid else 0,
                       sequence=self.sequence)
 
-    def top_record(self, book, side, instrument, status, sequence):
+    def top_record(self, book, side, instrument, status, sequence, removal=0):
         best = self.best(book)
         if best is None:
-            return record(KIND_TOP, side, instrument, status=status, sequence=sequence)
+            return record(KIND_TOP, side, instrument, status=status, sequence=sequence,
+                          removal=removal)
         quantity, order_count, level_sequence = self.books[book][best]
         price = (self.anchor[instrument] + best) & MASK32
         return record(KIND_TOP, side, instrument, valid=1, status=status, price=price,
                       quantity=quantity, order_count=order_count,
-                      level_sequence=level_sequence, sequence=sequence)
+                      level_sequence=level_sequence, sequence=sequence, removal=removal)
 
     def update(self, fields, current_frame):
         side = fields["side"]
@@ -339,7 +342,9 @@
         elif held:
             self.pending_mid = (current_frame, book, root)
 
-        return self.top_record(book, side, instrument, ACCEPTED, self.sequence)
+        # Removal flag from the packet alone, present level or not
+        return self.top_record(book, side, instrument, ACCEPTED, self.sequence,
+                               removal=int(not writes))
 
 
 # =============================================================================
@@ -403,6 +408,43 @@
     outcome = model.packet(12, packet(OP_ADD, 0, 3, 500 + OFFSET_LIMIT - 1, 1, 1))
     expect("offset 65,535", record_fields(outcome)["status"], ACCEPTED)
 
+    # Removal flag of every record kind and status
+    model = PriceIndexModel()
+    flags = []
+
+    def flag(cycle, value):
+        outcome = model.packet(cycle, value)
+        fields = record_fields(outcome)
+        flags.append((fields["kind"], fields["status"], fields["removal"]))
+        expect(f"reserved bits in cycle {cycle}", fields["reserved"], 0)
+
+    flag(0, packet(OP_DELETE, 1, 4, 700, 3, 1))
+    flag(4, packet(OP_CONFIG, 1, 4, 700, 0, 0, SUB_ANCHOR_WRITE))
+    flag(8, packet(OP_ADD, 1, 4, 710, 5, 2))
+    flag(12, packet(OP_CHANGE, 1, 4, 720, 6, 3))
+    flag(16, packet(OP_DELETE, 1, 4, 730, 9, 9))
+    flag(20, packet(OP_ADD, 1, 4, 720, 0, 4))
+    flag(24, packet(OP_CHANGE, 1, 4, 740, 0, 0))
+    flag(28, packet(OP_DELETE, 1, 4, 699, 0, 0))
+    flag(32, packet(OP_CHANGE, 1, 4, 700 + OFFSET_LIMIT, 0, 0))
+    flag(36, packet(OP_CONFIG, 1, 4, 0, 0, 0, SUB_ANCHOR_READ))
+    flag(40, packet(OP_CONFIG, 1, 4, 0, 0, 0, SUB_STATUS_READ))
+    flag(44, packet(OP_CONFIG, 1, 4, 0, 0, 0, 5))
+    flag(48, packet(OP_DELETE, 1, 4, 710, 0, 0))
+    expect("removal flags", flags,
+           [(KIND_TOP, BAD_INSTRUMENT, 0), (KIND_ANCHOR, ACCEPTED, 0),
+            (KIND_TOP, ACCEPTED, 0), (KIND_TOP, ACCEPTED, 0), (KIND_TOP, ACCEPTED, 1),
+            (KIND_TOP, ACCEPTED, 1), (KIND_TOP, ACCEPTED, 1), (KIND_TOP, OUT_OF_RANGE, 0),
+            (KIND_TOP, OUT_OF_RANGE, 0), (KIND_ANCHOR, ACCEPTED, 0), (KIND_STATUS, ACCEPTED, 0),
+            (KIND_INVALID, INVALID_REQUEST, 0), (KIND_TOP, ACCEPTED, 1)])
+
+    model = PriceIndexModel()
+    cycle = fill_mid_pool(model, 0)
+    outcome = model.packet(cycle, packet(OP_ADD, 0, 9, 1000 + (7 << 10), 8, 1))
+    expect("removal flag of a pool reject", (record_fields(outcome)["status"],
+                                             record_fields(outcome)["removal"]),
+           (NO_FREE_NODE, 0))
+
     for line in failures:
         print(line)
     print("model self-test " + ("FAIL" if failures else "PASS"))
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -16,7 +16,7 @@
 from price_index_model import (OP_ADD, OP_CHANGE, OP_DELETE, OP_CONFIG,  # noqa: E402
                                SUB_ANCHOR_WRITE, SUB_ANCHOR_READ, SUB_STATUS_READ,
                                ACCEPTED, BAD_INSTRUMENT, OUT_OF_RANGE, NO_FREE_NODE,
-                               INVALID_REQUEST, LATENCY)
+                               INVALID_REQUEST, LATENCY, OFFSET_LIMIT)
 
 # =============================================================================
 # File format
@@ -55,6 +55,19 @@
     return 2 * instrument + side
 
 
+def flag_row(value, fields):
+    """Row of the removal-flag table: kind, status, opcode, quantity above 0, flag."""
+    packet = pim.packet_fields(value)
+    if packet["opcode"] == OP_CONFIG:
+        return (fields["kind"], fields["status"], OP_CONFIG, None, fields["removal"])
+    return (fields["kind"], fields["status"], packet["opcode"], packet["quantity"] != 0,
+            fields["removal"])
+
+
+def table_flag(kind, status, opcode, above):
+    return int(kind == 0 and status == ACCEPTED and (opcode == OP_DELETE or not above))
+
+
 # =============================================================================
 # Run builder
 # =============================================================================
@@ -75,6 +88,7 @@
         self.kinds = set()
         self.phase_pairs = set()
         self.takeovers = 0
+        self.flag_rows = set()
         self.labels = []
         self.reset(reset_cycles)
 
@@ -153,6 +167,7 @@
         fields = pim.record_fields(outcome)
         self.statuses.add((fields["kind"], fields["status"]))
         self.kinds.add(fields["kind"])
+        self.flag_rows.add(flag_row(value, fields))
         self.expected.append((cycle + LATENCY, outcome))
         return fields
 
@@ -185,6 +200,7 @@
         fields = pim.record_fields(records[-1])
         self.statuses.add((fields["kind"], fields["status"]))
         self.kinds.add(fields["kind"])
+        self.flag_rows.add(flag_row(value, fields))
         self.expected.append((first_cycle + LATENCY, records[0], count, spacing,
                               (level_step << 16) | sequence_step))
         return fields
@@ -294,6 +310,11 @@
             if not needed:
                 raise SystemExit(f"{self.name}: {reason}")
 
+        # The model's removal flag against the table, in every run
+        for row in sorted(self.flag_rows, key=str):
+            if row[-1] != table_flag(*row[:-1]):
+                raise SystemExit(f"{self.name}: removal flag {row[-1]} in row {row[:-1]}")
+
         last = max([c for c, _, _ in self.stimulus] + [self.last_packet]
                    + [entry[0] + (entry[2] - 1) * entry[3] if len(entry) > 2 else entry[0]
                       for entry in self.expected])
@@ -1395,12 +1416,296 @@
 
 
 # =============================================================================
+# Removal flag
+# =============================================================================
+
+UPDATE_FORMS = [(OP_DELETE, False), (OP_DELETE, True), (OP_ADD, False), (OP_CHANGE, False),
+                (OP_ADD, True), (OP_CHANGE, True)]
+REMOVALS     = [form for form in UPDATE_FORMS if form[0] == OP_DELETE or not form[1]]
+WRITES       = [form for form in UPDATE_FORMS if form not in REMOVALS]
+
+
+def form_update(run, form, book, offset, spacing=4, price=None):
+    """Sends an update of one opcode with a zero or a non-zero quantity."""
+    opcode, above = form
+    quantity = (run.rng.getrandbits(32) | 1) if above else 0
+    return run.update(opcode, book, offset, quantity=quantity, spacing=spacing, price=price)
+
+
+def removal_is(fields, status, flag):
+    return fields["kind"] == 0 and fields["status"] == status and fields["removal"] == flag
+
+
+def config_records(run, instrument, side=0, spacing=4):
+    """Anchor read, status read and invalid request, with update fields zero and non-zero."""
+    for sub_opcode in (SUB_ANCHOR_READ, SUB_STATUS_READ, 0x55):
+        for junk in (False, True):
+            price = run.rng.getrandbits(32) if junk else 0
+            quantity = (run.rng.getrandbits(32) | 1) if junk else 0
+            order_count = run.rng.getrandbits(16) if junk else 0
+            fields = run.send(pim.packet(OP_CONFIG, side, instrument, price, quantity,
+                                         order_count, sub_opcode), spacing)
+            assert fields["kind"] != 0 and not fields["removal"]
+
+
+def build_removal(folder):
+    run = Run("removal", "Removal flag of every record kind, status and opcode, back-to-back "
+              "removals and anchor writes between an update and its record", seed=1111)
+    model = run.model
+    run.marker(STIM_IDLE_FILL, IDLE_RANDOM)
+    instrument = 12
+    bid, ask = book_of(instrument, 0), book_of(instrument, 1)
+
+    # Rejects for an anchor never written
+    run.label("removal flag of bad-instrument rejects and of configuration records")
+    for book in (ask, bid):
+        for form in UPDATE_FORMS:
+            fields = form_update(run, form, book, 0, price=run.rng.getrandbits(32))
+            assert removal_is(fields, BAD_INSTRUMENT, 0)
+    config_records(run, instrument)
+
+    # Every update form on present and absent levels
+    run.label("removal flag of accepted updates on present and absent levels")
+    run.anchor_write(instrument, 0x00500000)
+    run.anchor_write(instrument + 1, 0x7FFFFF00, junk=True)
+    for book in (ask, bid):
+        for offset in (0x0100, 0xFF00):
+            run.add(book, offset)
+        for form in UPDATE_FORMS:
+            for level in (key(7, 9, 3), key(0, 0, 0), key(63, 63, 15)):
+                run.add(book, level)
+                fields = form_update(run, form, book, level)
+                assert removal_is(fields, ACCEPTED, int(form in REMOVALS))
+                if form in WRITES:
+                    fields = form_update(run, (OP_DELETE, True), book, level)
+                    assert removal_is(fields, ACCEPTED, 1)
+                fields = form_update(run, form, book, key(7, 9, 5))
+                assert removal_is(fields, ACCEPTED, int(form in REMOVALS))
+                run.delete(book, key(7, 9, 5))
+    for book in (ask, bid):
+        run.drain(book)
+        for form in REMOVALS:
+            fields = form_update(run, form, book, key(7, 9, 3))
+            assert removal_is(fields, ACCEPTED, 1) and not fields["valid"]
+
+    # Out of range on both sides of the window
+    run.label("removal flag of out-of-range rejects")
+    run.add(ask, key(3, 3, 3))
+    anchor = model.anchor[instrument]
+    for book in (ask, bid):
+        for form in UPDATE_FORMS:
+            for price in (anchor - 1, anchor + OFFSET_LIMIT, 0, 0xFFFFFFFF):
+                fields = form_update(run, form, book, 0, price=price)
+                assert removal_is(fields, OUT_OF_RANGE, 0)
+
+    # Configuration records next to removals and writes
+    run.label("configuration records between removals")
+    for spacing in (4, 5, 6, 7):
+        for form in REMOVALS:
+            run.add(ask, key(3, 3, 4), spacing=spacing)
+            form_update(run, form, ask, key(3, 3, 4), spacing=spacing)
+            config_records(run, instrument, side=spacing & 1, spacing=spacing)
+            form_update(run, form, bid, key(3, 3, 4), spacing=spacing)
+            run.anchor_write(instrument + 1, run.rng.getrandbits(32), spacing=spacing,
+                             junk=form[1])
+            form_update(run, form, ask, key(3, 3, 4), spacing=spacing)
+            run.status_read(spacing=spacing, junk=False)
+
+    # An anchor write between an update and its record uses the new anchor only after it
+    run.label("anchor write between an update and its record")
+    for spacing in (4, 5, 6, 7):
+        for form in UPDATE_FORMS:
+            run.add(ask, key(3, 3, 8), spacing=spacing)
+            fields = form_update(run, form, ask, key(3, 3, 8), spacing=spacing)
+            assert removal_is(fields, ACCEPTED, int(form in REMOVALS))
+            anchor = model.anchor[instrument]
+            run.anchor_write(instrument, anchor + 0x10, spacing=spacing, junk=True)
+            fields = form_update(run, form, ask, 0, spacing=spacing, price=anchor + 8)
+            assert removal_is(fields, OUT_OF_RANGE, 0)
+            run.anchor_write(instrument, anchor, spacing=spacing)
+            fields = form_update(run, form, ask, 0, spacing=spacing, price=anchor + 8)
+            assert removal_is(fields, ACCEPTED, int(form in REMOVALS))
+            run.anchor_write(instrument, anchor - 0x20, side=1, spacing=spacing)
+            form_update(run, form, bid, key(3, 3, 8), spacing=spacing)
+            run.anchor_write(instrument, anchor, spacing=spacing)
+
+    # Removals one frame apart in one book, at every arrival phase
+    run.label("back-to-back removals and writes to one book at every arrival phase")
+    for phase in range(4):
+        for spacing in (4, 5, 6, 7):
+            run.align(phase)
+            for level in (key(7, 9, 3), key(7, 9, 4), key(7, 40, 1)):
+                run.add(bid, level, spacing=spacing)
+            for form, level in zip(REMOVALS, (key(7, 9, 3), key(7, 9, 4), key(7, 40, 1),
+                                              key(7, 9, 3))):
+                assert removal_is(form_update(run, form, bid, level, spacing=spacing),
+                                  ACCEPTED, 1)
+            form_update(run, REMOVALS[(phase + spacing) % 4], bid, key(7, 9, 4), spacing=spacing)
+            assert removal_is(run.add(bid, key(7, 2, 2), spacing=spacing), ACCEPTED, 0)
+            for form in (WRITES[0], REMOVALS[0], WRITES[1], REMOVALS[2], REMOVALS[3], WRITES[0],
+                         REMOVALS[1], REMOVALS[0], WRITES[1], REMOVALS[3]):
+                fields = form_update(run, form, bid, key(7, 2, 2), spacing=spacing)
+                assert removal_is(fields, ACCEPTED, int(form in REMOVALS))
+            run.drain(bid, spacing=spacing)
+
+    # Repeated removals of an absent level, one every frame
+    for opcode in (OP_DELETE, OP_ADD, OP_CHANGE):
+        last = run.burst(pim.packet(opcode, 1, instrument, model.anchor[instrument] + 0x4321,
+                                    0, 0), 24)
+        assert removal_is(last, ACCEPTED, 1)
+        run.add(ask, key(9, 9, 9))
+    run.burst(pim.packet(OP_DELETE, 1, instrument, model.anchor[instrument] - 1, 0, 0), 6,
+              spacing=5)
+
+    # Random traffic with removals and configuration packets
+    run.label("random removals, writes and configuration packets")
+    run.anchors(range(16))
+    random_hazards(run, [ask, bid, 6, 7], collision_offsets(), 600, spacings=(4, 5, 6, 7),
+                   config=True)
+    config_records(run, 5)
+    for book in (ask, bid, 6, 7):
+        run.drain(book)
+
+    # Pools exhausted: no-free-node rejects next to removals
+    run.label("removal flag next to no-free-node rejects")
+    run.anchors(range(16, 64))
+    run.add(ask, key(7, 9, 3))
+    run.add(ask, key(7, 9, 4))
+    run.add(ask, key(8, 1, 1))
+    run.fill(0, 0, list(range(32, 128)))
+    for spacing in (4, 5, 6, 7):
+        for form in WRITES:
+            assert removal_is(form_update(run, form, ask, key(50, 0, 0), spacing=spacing),
+                              NO_FREE_NODE, 0)
+            for removal in REMOVALS:
+                assert removal_is(form_update(run, removal, ask, key(50, 0, 0),
+                                              spacing=spacing), ACCEPTED, 1)
+                assert removal_is(form_update(run, form, ask, key(7, 10, 0), spacing=spacing),
+                                  NO_FREE_NODE, 0)
+    run.status_read()
+    run.delete(ask, key(8, 1, 1))
+    assert removal_is(run.add(bid, key(8, 1, 1)), NO_FREE_NODE, 0)
+    assert removal_is(form_update(run, (OP_CHANGE, False), bid, key(8, 1, 1)), ACCEPTED, 1)
+    assert removal_is(run.add(bid, key(8, 1, 1)), ACCEPTED, 0)
+    run.status_read()
+
+    rows = {(0, ACCEPTED, opcode, above, int(opcode == OP_DELETE or not above))
+            for opcode, above in UPDATE_FORMS}
+    rows |= {(0, status, opcode, above, 0) for status in (BAD_INSTRUMENT, OUT_OF_RANGE)
+             for opcode, above in UPDATE_FORMS}
+    rows |= {(0, NO_FREE_NODE, opcode, True, 0) for opcode in (OP_ADD, OP_CHANGE)}
+    rows |= {(1, ACCEPTED, OP_CONFIG, None, 0), (2, ACCEPTED, OP_CONFIG, None, 0),
+             (3, INVALID_REQUEST, OP_CONFIG, None, 0)}
+    return run.write(folder, [
+        (rows <= run.flag_rows, f"rows missing: {sorted(rows - run.flag_rows, key=str)}"),
+        (run.takeovers >= 16, f"{run.takeovers} hand-overs"),
+    ])
+
+
+def removal_traffic(run, instrument):
+    """Writes and removals on both books of one instrument, ending with a removal."""
+    bid, ask = book_of(instrument, 0), book_of(instrument, 1)
+    run.anchor_write(instrument, run.rng.randrange(0x10000, 0x7FFF0000))
+    for book in (bid, ask):
+        for _ in range(3):
+            run.add(book, run.rng.randrange(0x10000))
+    form_update(run, run.rng.choice(REMOVALS), ask, run.rng.randrange(0x10000))
+    form_update(run, run.rng.choice(WRITES), bid, run.rng.randrange(0x10000))
+    form_update(run, run.rng.choice(REMOVALS), bid, run.model.best(bid))
+    fields = form_update(run, run.rng.choice(REMOVALS), ask, run.model.best(ask))
+    assert removal_is(fields, ACCEPTED, 1) and fields["valid"]
+
+
+def first_update(run, index, instrument):
+    """Update in the first cycle after a reset, rejected because the anchors are invalid."""
+    assert run.next_cycle(4) == run.reset_end
+    form = UPDATE_FORMS[index % len(UPDATE_FORMS)]
+    fields = form_update(run, form, book_of(instrument, index & 1), run.rng.randrange(0x10000),
+                         price=run.rng.getrandbits(32))
+    assert removal_is(fields, BAD_INSTRUMENT, 0) and not fields["valid"]
+    assert run.last_packet == run.reset_end
+
+
+def build_removal_reset(folder):
+    run = Run("removal_reset", "Resets of minimum length among removals, each followed by an "
+              "update in its first cycle, from a random start state", seed=1212, reset_cycles=4)
+    run.marker(STIM_IDLE_FILL, IDLE_RANDOM)
+    instrument = 21
+    first_update(run, 0, instrument)
+    kept = 0
+
+    # Reset at every distance from a removal
+    run.label("reset of minimum length 1 to 23 cycles after a removal")
+    for distance in range(1, 24):
+        removal_traffic(run, instrument)
+        run.floor = run.last_packet + distance
+        run.reset(4)
+        if distance == LATENCY:
+            due, outcome = run.expected[-1]
+            assert due == run.reset_start and pim.record_fields(outcome)["removal"]
+            kept += 1
+        first_update(run, distance, instrument)
+        run.anchor_write(instrument, 0x00010000)
+        fields = form_update(run, REMOVALS[distance % len(REMOVALS)], book_of(instrument, 1),
+                             key(5, 5, 5))
+        assert removal_is(fields, ACCEPTED, 1) and fields["sequence"] == 1
+        run.add(book_of(instrument, 1), key(5, 5, 5))
+
+    # Reset while a removal waits for its frame
+    run.label("reset while a removal waits for its frame, at every arrival phase")
+    for phase in range(4):
+        for distance in (1, 2, 3):
+            removal_traffic(run, instrument)
+            run.align(phase)
+            form_update(run, REMOVALS[phase], book_of(instrument, 0), key(1, 1, 1))
+            run.floor = run.last_packet + distance
+            run.reset(4)
+            first_update(run, phase + distance, instrument)
+            run.status_read()
+
+    # A removal sampled in reset is dropped
+    run.label("removal sampled in reset, then an update in the first cycle after it")
+    for position in (0, 3):
+        removal_traffic(run, instrument)
+        run.reset(4, delay=4)
+        run.floor = run.reset_start + position
+        assert form_update(run, REMOVALS[position], book_of(instrument, 1), 0) is None
+        run.floor = run.reset_end
+        if position == 0:
+            first_update(run, position, instrument)
+        run.anchor_write(instrument, 0x00020000)
+        fields = form_update(run, (OP_DELETE, True), book_of(instrument, 1), 0)
+        assert removal_is(fields, ACCEPTED, 1) and fields["sequence"] == 1
+
+    # Hand-over of an emptied mid node cut by a reset
+    run.label("reset between a removal that empties a mid node and its hand-over")
+    for distance in (1, 2, 3, 4):
+        removal_traffic(run, instrument)
+        book = book_of(instrument, 0)
+        run.drain(book)
+        run.add(book, key(9, 0, 0))
+        run.delete(book, key(9, 0, 0))
+        run.floor = run.last_packet + distance
+        run.reset(4)
+        first_update(run, distance, instrument)
+        run.anchor_write(instrument, 0x00030000)
+        assert removal_is(run.add(book, key(9, 0, 1)), ACCEPTED, 0)
+        assert removal_is(form_update(run, (OP_ADD, False), book, key(9, 0, 1)), ACCEPTED, 1)
+        run.status_read()
+
+    return run.write(folder, [
+        (kept == 1, "no removal record in the first cycle of a reset"),
+        ((0, BAD_INSTRUMENT) in run.statuses, "no bad instrument"),
+    ])
+
+
+# =============================================================================
 # Main
 # =============================================================================
 
 BUILDERS = [build_workload, build_hazards, build_pools, build_phases, build_config,
             build_outcomes, build_reset, build_random_start, build_counters,
-            build_scan_capture]
+            build_scan_capture, build_removal, build_removal_reset]
 
 
 def main():
