.. ===========================================================================
.. sweep_fill.rst   Sweep fill by step, runs F1 to F4
.. ===========================================================================

==========================================
Runs F1 to F4: sweep fill by step
==========================================

The locked testbench's workload run (``+test=workload +seed=1``) was built
at LANES = 2, 3, 4 and 5 from a copy of the top whose default was changed,
as ``BENCH_LANES`` does, on the RTL of commit 4910ebb. The copy also held
the probe below at the end of the module, as run, which prints the core_clk
cycle of each step's last event; it was not committed. Each event is the value
that an edge samples, so a step counts the edges from one event to the next.

.. code-block:: systemverilog

   longint pc = 0;
   longint t_hop, t_start, t_rd_first, t_rd_last, t_lane_last, t_bin_last, t_prof, t_rec_first, t_end;
   logic rd_prev, lane_prev, bin_prev, fw_prev, wb_prev;
   logic [2:0] st_prev;
   longint t_wb_fall, t_fw_last;
   always @(posedge core_clk) begin
     pc <= pc + 1;
     if (csi_tvalid && csi_tready && csi_tlast && csi_tuser) begin t_hop = pc; $display("PROBE %0d hop_accept", pc); end
     if (first_word_write) t_fw_last = pc;
     if (wb_prev && !write_busy) t_wb_fall = pc;
     if (sweep_start) $display("PROBE %0d sweep_start (hop+%0d) last_first_word_write=%0d write_busy_fall=%0d", pc, pc - t_hop, t_fw_last - t_hop, t_wb_fall - t_hop);
     if (sweep_start) t_start = pc;
     if (rd_valid && !rd_prev) begin t_rd_first = pc; $display("PROBE %0d rd_first (hop+%0d)", pc, pc - t_hop); end
     if (!rd_valid && rd_prev) begin $display("PROBE %0d rd_last_was %0d (hop+%0d) span %0d", pc, pc-1, pc-1-t_hop, pc - t_rd_first); t_rd_last = pc-1; end
     if (!lane_valid && lane_prev) $display("PROBE %0d lane_last_was +%0d after last rd", pc, pc-1-t_rd_last);
     if (!bin_valid[0] && bin_prev) $display("PROBE %0d bin_last_was +%0d after last rd", pc, pc-1-t_rd_last);
     if (profile_done) $display("PROBE %0d profile_done +%0d after last rd", pc, pc-t_rd_last);
     if (u_peak.state_q != st_prev) $display("PROBE %0d peak_state %0d -> %0d (+%0d after last rd)", pc, st_prev, u_peak.state_q, pc-t_rd_last);
     if (res_tvalid && res_tready && res_tlast) $display("PROBE %0d record_last_beat +%0d after last rd, hop+%0d", pc, pc-t_rd_last, pc-t_hop);
     rd_prev <= rd_valid; lane_prev <= lane_valid; bin_prev <= bin_valid[0]; st_prev <= u_peak.state_q; wb_prev <= write_busy;
   end

Every sweep of each run gave the same figures, given in the table below.
Times before the reading count from the hop-end beat's accepting edge, and
times after it from the last read request. The peak states are SCAN,
NEIGHBOURS, SPREAD, DIVIDE, MEASURE, TRACK and RECORD.

=========================== ====== ====== ====== ======
Event                       F1     F2     F3     F4
=========================== ====== ====== ====== ======
LANES                       2      3      4      5
write path idle             18     18     18     18
first read request          20     20     20     20
read requests               4,096  2,752  2,048  1,664
last lane input             +6     +6     +6     +6
last lane output            +60    +60    +60    +60
profile_done                +64    +65    +65    +66
SCAN entered                +65    +66    +66    +67
DIVIDE entered              +102   +103   +103   +104
TRACK entered               +121   +122   +122   +123
RECORD entered              +135   +136   +136   +137
last record beat            +139   +140   +140   +141
FIGURE sweep_cycles         4,254  2,911  2,207  1,824
fill beyond the reading     158    159    159    160
fill beyond 8,192/LANES     158    180.3  159    185.6
=========================== ====== ====== ====== ======

The steps of the block specification's table, section 10.4, follow from
these figures at LANES = 4: 18 cycles to the idle write path, 1 to the first
read request (counted before the reading, which starts at cycle 20), 6 to
the lane inputs, 54 through the lane (its window, FFT and power registers,
4, 48 and 2, from the lane's latency parameters), 5 in the combiner, 38 to
DIVIDE, 19 to TRACK, 14 to RECORD and 4 for the record's beats: 19 before
the reading and 140 after it, 159 in all. The combiner is the only step
that changes with the lane count.
