Back-to-back write rate
=======================

Run: the bench's workload run (``+test=workload``) in the simulator, on the RTL of 3dd0a20 (after) and of ecd8ae1
(before), with a probe of WVALID, WREADY, the AXI slave's write state, the W FIFO's full flag and the link, in a copy of
the bench outside the repository.

The workload measured 17 fabric cycles for each 16-beat write but only 0.862 beats per host cycle for back-to-back
bursts. Over 72 bursts the host ran 1,336 cycles for 1,152 beats, WVALID was high in every one of them, and AW was
always accepted ahead of its data, so the bench's master was not the cause. Three limits each held the host to 16 beats
in 18 cycles, so that removing any one alone gained nothing:

- The AXI slave's write state went W_DATA, W_ADDR (the AW entry pushed a cycle after the last beat), W_IDLE (the next
  AW taken). No beat was taken in either cycle, the two-entry W slice filled and WREADY fell for two cycles a burst
  (144 of the lost cycles).
- The W FIFO's full flag waited for a register stage after the read pointer's synchronizer, so a freed entry reached the
  host a cycle later than it could (40 cycles of a full FIFO).
- A single ACK due blocked the tracker's next start, and the start took three link slots to recover, so each ACK cost
  three slots instead of one.

::

  ns       host  WVALID WREADY state   note
  1465.8   H110   1      1    W_DATA  last beat of burst k pushed
  1479.1   H111   1      1    W_ADDR  AW pushed, no beat taken
  1492.4   H112   1      0    W_IDLE  next AW taken, skid full
  1505.8   H113   1      0    W_DATA  first beat of k+1

The fix (f2ee8a3): the AW entry goes with the last beat and the next AW is taken in that cycle (the outstanding table is
checked at the last beat, where the entry is allocated); the full flag compares the synchronized Gray read pointer with
the code DEPTH behind the write pointer; only a queue of control flits, or one offered while the packetizer is busy,
holds a start.

=====================  ======  ======  ======  ======  ===========
Change                  none    all     24      25      64 entries
                                three   entries entries only
=====================  ======  ======  ======  ======  ===========
write, beats/cycle      0.862   0.966   0.966   0.984   0.889
mixed writes            0.789   0.833   0.833   0.834   0.789
=====================  ======  ======  ======  ======  ===========

The last columns are the W FIFO's depth with all three fixes (the 64-entry column without them). The link allows about
0.985 in this workload (17 flits and an ACK for 16 beats). At 24 entries, the most the requirements allow, beats 9 to
16 of a burst still wait for the previous burst's first pops to come back through the synchronizers, which costs about
7 ns a burst; the FIFO keeps 24 and the gap is listed. The mixed phase (a read between writes) reaches 0.833 against about 0.889
that its link traffic allows; the rest is a queue of control flits holding back starts, and was not traced further.
All 12 bench runs pass before and after. The FIFO's unit test now allows the full flag to lead the free count by a
cycle, and still fails on its broken copy in ``tests/cases``. A scratch copy of the RTL with the full flag one entry
late failed 8 of the 12 bench runs.
