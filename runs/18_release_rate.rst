Read release rate over many rounds
==================================

The testbench's release run measured the read release rate on one window per stream: 160 reads per stream with their snapshots reached, rated over the 119 intervals from the 20th to the 139th arrival at the slice pins. On sign-off's seed that window gave 0.500 for the slowest stream, exactly the required rate, while the same run on other seeds gave 0.498. The figure that sign-off judged therefore depended on the seed.

Cause
-----

Once a stream's ordering queue has backed up, every marker costs one write and one read of the single-ported snapshot and header memories, so the memories run at exactly one release every two cycles and have no spare cycle. A release held a cycle at its slice port is made up only when the head FIFO already holds the next read. We printed every arrival at the slice pins from a scratch copy of the testbench (RTL, TOKEN_WIDTH 6, seeds 1 to 20, 40 rounds, 3,200 stream windows):

=========================================================  =======
Gap of three or more cycles between a stream's reads       Count
=========================================================  =======
after another stream's read at the same port, made up      13,688
after another stream's read at the same port, not made up  1,057
with no other read at that port in between                 485
=========================================================  =======

The 485 gaps without a read at the same port were not traced to their cause. 143 windows lost one cycle in all and 5 lost two, which gives 119 reads in 239 cycles (0.4979) and in 240 cycles (0.4958).

Fix
---

The release run now repeats its reads and atomics in 40 rounds and gives the slowest stream of the slowest round as ``release_rate``, and the slowest atomic round as ``atomic_release_rate``. It prints one line per round. Sign-off's goals check fails on the figure, and the miss is listed in signoff/pending. No RTL was changed.

Sign-off's design, bench and goals checks on the changed testbench (``--only design,bench,goals``, 8 threads)::

  pass run/test=release: BENCH PASS
  fail bench_release_rate: 0.4979 (at least 0.5)

From the run's log on sign-off's seed::

  release round 11: slowest stream 0 at 0.4979 reads per cycle, atomics 0.5060 per cycle
  release: 6 of 40 rounds below 0.5 reads per cycle
  FIGURE release_rate 0.4979
  FIGURE atomic_release_rate 0.5060

============================================  =======================  =========================================
Release run                                   Sign-off's seed          Seeds 1 to 100
============================================  =======================  =========================================
One window per stream (before)                0.500                    0.500 on five of seeds 1 to 8, 0.498 on three
40 rounds, slowest round (after)              0.4979                   0.4979 on 75, 0.4958 on 25
============================================  =======================  =========================================

With 20 and with 30 rounds, 2 of seeds 1 to 40 still gave 0.5000. With 40 rounds every one of seeds 1 to 100 gave 0.4979 or 0.4958, and 1 to 14 of the 40 rounds were slow. A scratch copy with TOKEN_WIDTH 8 in the RTL and the testbench package gave the same figures on every seed. The run now simulates 31 us in about 0.8 s, against about 1 us before.

Not run
-------

- Gate-level simulation of the longer release run: it runs only in the full sign-off, which did not run on this testbench.
- A change to the order queue that would make up a lost cycle, for example a deeper head FIFO, was not tried. It would change the RTL after freeze and need the flow and sign-off again.
