Slice run 26: late writes of the revised revision
=================================================

The sign-off workload run of the revised top prints ``FIGURE max_write_latency 8`` and
``FIGURE late_writes 3``, one late write in each of slices 0 to 2, against the goal of 6. The
base revision's run of the same test has none. We traced the three writes in the reference
model to find whether the late change causes them.

Inputs
------

The slice inputs were recorded as in slice run 24. A monitor bound into ``flow_slice`` writes,
before every clk edge, the slice's inputs and its ``event_write`` and ``write_latency``. It
sits in a scratch Verilator build of the top bench with sign-off's options (``--timing
--timescale 1ns/1ps --x-initial unique --x-assign unique``), run as sign-off runs it
(``+verilator+seed+1 +test=workload +period_ns=1.1199``). One build takes the patched RTL and
testbench of the revised revision, the other the base's. Neither the monitor nor the inputs
are committed. Both builds print the same slice lines and figures as sign-off, 8 and 3 for
the revised revision and 6 and 0 for the base. Seeds 2 to 24 were recorded in the same way
with ``+verilator+seed+N``.

The two revisions present the same descriptors in the same cycles, and only ``evict_ready``
differs. At seeds 1 to 3 it changes no write, since either model gives the same figures on
either revision's recording.

The model with the specified scheme (A3, P = 2), with the late change for the revised
recordings, replays ``event_write`` and ``write_latency`` of all four slices in every cycle
for both revisions and all 24 seeds. The check was seen to fail on a wrong pairing, where the
base model on the revised recording of seed 1 differs in 3,777 cycles.

All figures come from::

  python3 model/write_latency.py --only "A3 P=2" --end-of-flow --per-slice --check --trace \
      --workload base_u_slice0.txt base_u_slice1.txt base_u_slice2.txt base_u_slice3.txt \
      --revised-workload revised_u_slice0.txt revised_u_slice1.txt revised_u_slice2.txt \
      revised_u_slice3.txt

``--end-of-flow`` runs every candidate with the late change beside the base, ``--check``
compares the write events with the recorded ones, and ``--trace`` prints every late write with
the accesses of its macro. ``--workload-only`` leaves out the synthetic streams.

Trace
-----

Each late write is a hit that found its way read in S1 when it reached S3, could not be
relocated, and waited in the buffer behind other writes of the same macro. A macro is
busy in a cycle in which S1 reads it or it is written. In each busy period every free cycle
writes, and every write in it comes from a descriptor presented no later than the late one.
No write order can therefore finish these writes sooner. The columns give the S1 read of the
macro with the clause of the read rule, its write with the descriptor's cycle and latency,
and the S3 operation. Descriptors are named by the cycle in which they were presented.

Slice 0, D6169 (set 0x0f, hit in way 3), written in cycle 6176 with latency 7::

  cycle  S1 read of macro 3       write of macro 3  S3
   6169  D6168 0x90, partial tag  -                 D6166 0xee hit, new entry
   6170  D6169 0x0f, partial tag  -                 -
   6171  -                        D6166, 5          D6168 0x90 hit, new entry
   6172  D6171 0xbf, partial tag  -                 D6169 0x0f hit, new entry
   6173  D6172 0xf6, partial tag  -                 aging 0xf3.2
   6174  -                        D6168, 6          D6171 0xbf hit way 0, direct
   6175  D6174 0xcb, partial tag  -                 D6172 0xf6 hit, relocated to way 2
   6176  -                        D6169, 7          -

Sets 0xee and 0x90 had no invalid way that was free in S3. Set 0x0f held only way 3, but in
cycle 6172 D6171 read all four ways of set 0xbf, whose partial tags matched in three ways
and whose fourth way was the victim.

Slice 1, D4483 (set 0xc3, hit in way 1), written in cycle 4490 with latency 7::

  cycle  S1 read of macro 1       write of macro 1  S3
   4482  aging 0x7f.1             -                 D4479 0x0a hit way 3, direct
   4483  D4482 0xbd, partial tag  -                 D4480 0xc5 hit, new entry
   4484  D4483 0xc3, partial tag  -                 aging 0x7f.1
   4485  -                        D4480, 5          D4482 0xbd hit, new entry
   4486  D4485 0x28, partial tag  -                 D4483 0xc3 hit, new entry
   4487  D4486 0x79, partial tag  -                 aging 0x7f.2
   4488  -                        D4482, 6          D4485 0x28 hit, relocated to way 0
   4489  D4488 0x67, partial tag  -                 D4486 0x79 miss way 0, direct
   4490  -                        D4483, 7          aging 0x7f.3

Sets 0xbd and 0xc3 were full. The invalid way 3 of set 0xc5 was read by D4482 in cycle 4483.
The scanner read in cycle 4482 came before any entry of macro 1 waited, so it took no cycle
that a write could have used.

Slice 2, D6220 (set 0x3f, hit in way 2), written in cycle 6228 with latency 8::

  cycle  S1 read of macro 2       write of macro 2  S3
   6220  D6219 0x0a, partial tag  -                 D6217 0x49 hit, new entry
   6221  D6220 0x3f, partial tag  -                 aging 0xf7.1
   6222  -                        D6217, 5          D6219 0x0a hit, new entry
   6223  D6222 0x44, partial tag  -                 D6220 0x3f hit, new entry
   6224  D6223 0x8d, partial tag  -                 -
   6225  -                        D6219, 6          D6222 0x44 hit, relocated to way 0
   6226  D6225 0x98, partial tag  -                 D6223 0x8d hit, relocated to way 1
   6227  D6226 0x2c, partial tag  -                 -
   6228  -                        D6220, 8          D6225 0x98 hit, relocated to way 0

Sets 0x49 and 0x0a were full. The invalid way 1 of set 0x3f was read by D6222 in cycle 6223.

No descriptor in these periods carries FIN or RST, no closed record is written (the late
change writes none), and no victim is chosen. D6169 and D6220 are hits on records that were
allocated again after their flow was closed. This holds for 24 (60%) of the 40 late writes
of the revised revision at seeds 1 to 24, and for 47% of all results that entered the
buffer at seeds 1 to 6. The difference is 1.6 standard deviations over 40 writes, and hot
flows are both closed and hit more often than others. The same busy-period property holds for all 104 late
writes of both revisions at these seeds.

Results
-------

Late writes count cycles with a late write, as ``LATE_WRITES`` does. The synthetic streams
carry no FIN or RST, so the late change alters nothing in them.

.. list-table:: scheme A3, P = 2
   :header-rows: 1

   * - Stream
     - Base worst
     - Base late
     - Base overflows
     - Revised worst
     - Revised late
     - Revised overflows
   * - workload, seed 1
     - 6
     - 0
     - 0
     - 8
     - 3
     - 0
   * - workload, seed 2
     - 8
     - 2
     - 0
     - 8
     - 2
     - 0
   * - workload, seed 3
     - 7
     - 2
     - 0
     - 8
     - 3
     - 0
   * - even, seed 1
     - 11
     - 169
     - 0
     - 11
     - 169
     - 0
   * - same-way
     - 3
     - 0
     - 0
     - 3
     - 0
     - 0
   * - same-way, full sets
     - 15
     - 4,467
     - 1,520
     - 15
     - 4,467
     - 1,520

Over seeds 1 to 24 the base gives 64 late writes, in 20 seeds, and a worst of 8 in 16 seeds.
The revised revision gives 40, in 19 seeds, and a worst of 8 in 13 seeds. Every run has
16,800 descriptors and no overflow, and every figure equals the bench's. The revised
revision reads 1.30 ways per descriptor at seed 1 against 1.40, because closed records leave
invalid ways, which a lookup neither matches nor reads as a victim.

Conclusion
----------

The late writes are the single-port contention that the base lists under ``write_latency``
("Flow-cache slice", section "Write latency at line rate"), and no rule of the revised
revision causes them. Seed 1 is one of the four seeds in 24 at which the base has no late
write. With the late change the writes fall on other macros, and slightly fewer of them are
late.

No rule of the slice could have served these three writes:

- Write order cannot help, because each busy period writes in every free cycle and all its
  writes are due no later than the late one.
- Relocation in S3 found no invalid way of the set that S1 left free. The reads that blocked
  it are partial-tag and victim reads, which a narrowed lookup needs.
- Victim choice, the closed record and the scanner do not take part. Every write is a hit,
  a closed record is never written, and the one scanner read came before any write waited.

We propose no corrected rule and no RTL change.

Not checked
-----------

- The trace shows one rule outside the present scheme that would have served all three
  writes. A waiting entry could move to an invalid way of its set that is free in a later
  cycle (set 0x0f in cycle 6173, set 0x3f in cycle 6224, set 0xc5 in cycle 4485). That
  changes the base scheme, since records in the buffer would move while lookups of the set
  are in flight. It was neither modelled nor measured.
- As in slice run 24, the replay reuses the recorded ``evict_ready``.
