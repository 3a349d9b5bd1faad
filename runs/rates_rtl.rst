Line rate of the RTL under uniform traffic
==========================================

The requirement is that each slice carries 188 bits per cycle in each
direction for packets of 96 bytes and longer under uniform traffic. Until
now only the rate model measured uniform traffic, and the bench's workload
sent each owner's packets to the egress port groups in rotation, where it read
194 bits per cycle at 97 bytes. We now measure the frozen RTL itself with the
bench's uniform mode (``+test=uniform``).

Method
------

Each ingress is offered exactly 188 bits (23.5 bytes) per cycle in packets of
one size. A source that was held back catches up, and the offered load stays
exact. The strip is 14 bytes and every template holds 7 containers, so a
packet leaves as long as it came. Each packet goes to an egress port group
drawn at random. The TM takes every enqueue descriptor at once and returns
its credit, and it sends each egress link's dequeue descriptors in order
whenever it holds a credit. Every ``egr<i>_ready`` is high, and every data
check of the bench stays on.

The rates are taken over 60,000 cycles after 4,000 cycles of warm-up. The
window is rounded up to whole periods of the sources' schedule (60,000 to
60,288 cycles, and 72,000 cycles at 9,000 bytes) to hold exactly 188 bits per
cycle of offered load. The sweep was made with::

    make rates-rtl

which builds the bench once with Verilator and runs sizes 96 to 160, 1,500
and 9,000 bytes with seeds 1 to 8, three at a time (33 minutes after a
build of 10 minutes). All 536 runs ended in
BENCH PASS, with every packet checked on egress. The table
(``rates_rtl.csv`` in the output folder) gives the range over the seeds of
each direction's mean over the four port groups and of its lowest group.

The target stops on any run that does not end in BENCH PASS with its four
figures. We saw it stop on a window of 1,000 cycles, which the bench refuses
with BENCH FAIL, on a stand-in bench that printed BENCH PASS without the
figures, and on one that ended on a signal (status 139).

A size is counted as full rate when every ingress group takes the whole
offered load (188.00) on every seed. The egress mean then differs from it
only by the change of the stored backlog over the window.

Results
-------

Bits per cycle, range over seeds 1 to 8:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Ingress mean
     - Ingress lowest group
     - Egress mean
     - Egress lowest group
   * - 96
     - 188.00
     - 188.00
     - 187.99 to 188.00
     - 183.89 to 187.16
   * - 97
     - 173.23 to 176.74
     - 172.72 to 176.36
     - 173.15 to 176.71
     - 170.62 to 176.14
   * - 98
     - 175.68 to 178.47
     - 175.17 to 178.07
     - 175.40 to 178.25
     - 172.47 to 177.65
   * - 99
     - 178.67 to 180.44
     - 177.68 to 180.09
     - 178.37 to 180.13
     - 176.94 to 178.92
   * - 100
     - 180.46 to 182.16
     - 179.43 to 181.48
     - 180.13 to 181.75
     - 177.41 to 180.57
   * - 101
     - 182.81 to 184.15
     - 181.92 to 183.50
     - 182.25 to 183.60
     - 180.42 to 182.39
   * - 102
     - 183.60 to 186.91
     - 181.61 to 186.76
     - 183.08 to 186.29
     - 181.13 to 185.73
   * - 103
     - 186.08 to 187.62
     - 185.63 to 187.27
     - 185.37 to 186.95
     - 183.93 to 185.70
   * - 104
     - 188.00
     - 188.00
     - 187.46 to 188.06
     - 184.84 to 187.69
   * - 128
     - 188.00
     - 188.00
     - 187.98 to 188.00
     - 184.74 to 187.66
   * - 129
     - 182.57 to 184.94
     - 180.58 to 184.24
     - 181.93 to 184.16
     - 179.55 to 182.58
   * - 130
     - 185.21 to 186.57
     - 184.36 to 186.17
     - 184.38 to 185.74
     - 182.51 to 185.57
   * - 131
     - 185.14 to 188.00
     - 184.56 to 188.00
     - 184.36 to 187.34
     - 181.02 to 186.23
   * - 132
     - 187.60 to 188.00
     - 187.38 to 188.00
     - 186.70 to 187.95
     - 184.75 to 187.33
   * - 133
     - 188.00
     - 188.00
     - 187.30 to 188.03
     - 184.68 to 187.38
   * - 134
     - 188.00
     - 188.00
     - 187.94 to 188.09
     - 185.37 to 187.46
   * - 1,500
     - 188.00
     - 188.00
     - 187.79 to 188.36
     - 175.43 to 184.46
   * - 9,000
     - 163.15 to 170.53
     - 156.05 to 164.68
     - 163.02 to 170.52
     - 149.92 to 162.54

Every size from 104 to 128 bytes and from 133 to 160 bytes, and 1,500 bytes,
takes the whole offered load on every ingress group and seed. The smallest
full-rate size is therefore 133 bytes, against the 96 bytes that the
requirement gives. Below it, 97 to 103 bytes and 129 to 132 bytes miss. At
9,000 bytes the block carries 163 to 171 bits per cycle.

The misses sit just above a multiple of 32 bytes. A 97-byte packet takes four
beats, and at 188 bits per cycle each owner's lane and each egress must run
at 0.97 beats per cycle. The misses end at 0.90 beats per cycle for packets
of four beats (104 bytes) and at 0.88 for packets of five beats (133 bytes).
The protocol notes give the cause for 97 bytes in the rate model: with a
dequeue queue of 8 and a look-ahead of 4, the router often has no packet for
an owner whose lane has come free. In the rate model, 9,000-byte packets that
wait for a busy egress use up their owner's 256 pairs. The rate model reads
lower than the RTL at 97 bytes (165.8 to 167.8) and about the same at 9,000
bytes (165.0 to 174.3), over seeds 1 to 5 with 16 tracker entries::

    python3 -c "import sys; sys.path.insert(0, 'model'); import dpx_rate; \
      print([dpx_rate.simulate(size, 16, seed=seed) for size in (97, 9000) for seed in range(1, 6)])"

The lowest egress group reads up to 5.1 bits per cycle below the mean at the
full-rate sizes up to 160 bytes, and up to 12.4 at 1,500 bytes. Random
destinations send each egress group its own share of the traffic, which the
run's log prints beside what the group carried. At 96 bytes with seed 4, for
example::

    group 0 took 188.00 bits per cycle on ingress, was sent 183.90 and carried 183.89 on egress

The lowest egress group therefore measures the draw and not the block. A goal
on the lowest group and direction, as the workload's figure is, cannot reach
188 at any size under random destinations.

Longer window
-------------

Over 240,000 cycles after the same warm-up, two sizes that pass in 60,000
cycles miss. At 104 bytes the ingress mean reads 187.34 to 188.00 and misses
on 5 of 8 seeds, and at 133 bytes it reads 187.28 on seed 7. Sizes 105, 106,
108, 112, 120, 128, 134, 136, 140, 150, 160 and 1,500 bytes, with seeds 1 to
4, take the whole load there (egress means 187.95 to 188.02). The stores
absorb a small shortfall for tens of thousands of cycles, and the
60,000-cycle window does not settle the edges of the bands. By this window
the smallest full-rate size is at least 134 bytes. These runs used the same
bench with ``+window=240000``.

Bands over 240,000 cycles
-------------------------

We ran every band edge again on the long window with all eight seeds, and
the long packets up to the largest that the block carries. That packet is
9,230 bytes, a payload of 9,216 bytes (the interface's limit) behind the
14-byte strip, and it is also the largest size that the bench's uniform mode
accepts. The bench and the RTL are those of commit c8cc4d6, whose RTL is
that of ce8ba52.

The method is the one above, with 240,000 cycles after 4,000 of warm-up.
Rounded up to whole periods of the sources' schedule, the windows are
240,000 to 258,440 cycles long (258,440 at 9,230 bytes). The target clears
its runs at every call, so the sweep was made in two output folders::

    nice -n 10 make -k rates-rtl RATES_RTL_OUT=build/rates_rtl_long RATES_RTL_JOBS=3 \
      RATES_RTL_WARMUP=4000 RATES_RTL_WINDOW=240000 \
      RATES_RTL_SIZES="$(seq -s ' ' 96 161) 193 257 500 1000 1500 1501 2000 3000 4500 5000 6000 7000 7500 8000 8192 8206 8207 8300 8500 9000 9230"
    nice -n 10 make -k rates-rtl RATES_RTL_OUT=build/rates_rtl_long_edge RATES_RTL_JOBS=3 \
      RATES_RTL_WARMUP=4000 RATES_RTL_WINDOW=240000 RATES_RTL_SIZES="5200 5454 5455 5700"

The first call took 2 h 7 min for 696 runs after a build of 9 min 44 s. A
single run took about 38 s, both at 104 and at 9,230 bytes. The second call
took 5 min 40 s for 32 runs on a copy of the first folder's bench. Every one
of the 728 runs ended in BENCH PASS with its four figures. We added the
second call after 5,000 bytes passed and 6,000 bytes fell short, to find
that edge.

The criterion is the one above: a size is full rate when every ingress group
takes 188.00 bits per cycle on every seed. A run is short when its lowest
ingress group reads less. Bits per cycle, range over seeds 1 to 8 (and over
the sizes of a row):

.. list-table::
   :header-rows: 1

   * - Bytes
     - Runs short
     - Ingress mean
     - Ingress lowest group
     - Egress mean
     - Egress lowest group
   * - 96
     - 0 of 8
     - 188.00
     - 188.00
     - 188.00
     - 186.20 to 187.84
   * - 97
     - 8 of 8
     - 174.72 to 176.45
     - 174.52 to 175.98
     - 174.68 to 176.45
     - 172.83 to 175.83
   * - 98
     - 8 of 8
     - 176.33 to 177.70
     - 175.98 to 177.21
     - 176.26 to 177.65
     - 175.05 to 177.12
   * - 99
     - 8 of 8
     - 178.59 to 179.60
     - 178.26 to 179.35
     - 178.51 to 179.52
     - 177.29 to 179.16
   * - 100
     - 8 of 8
     - 180.69 to 181.79
     - 180.39 to 181.36
     - 180.58 to 181.71
     - 180.01 to 181.19
   * - 101
     - 8 of 8
     - 182.27 to 183.44
     - 182.00 to 183.08
     - 182.16 to 183.30
     - 180.46 to 182.99
   * - 102
     - 8 of 8
     - 183.55 to 185.54
     - 182.74 to 185.25
     - 183.42 to 185.38
     - 182.22 to 184.98
   * - 103
     - 8 of 8
     - 185.46 to 186.88
     - 184.94 to 186.35
     - 185.31 to 186.71
     - 184.42 to 186.07
   * - 104
     - 5 of 8
     - 187.34 to 188.00
     - 186.87 to 188.00
     - 187.19 to 187.97
     - 185.92 to 187.83
   * - 105 to 128
     - 0 of 192
     - 188.00
     - 188.00
     - 187.98 to 188.03
     - 185.38 to 187.82
   * - 129
     - 8 of 8
     - 182.76 to 183.83
     - 182.08 to 183.45
     - 182.56 to 183.66
     - 181.56 to 183.16
   * - 130
     - 8 of 8
     - 184.03 to 185.06
     - 183.43 to 184.90
     - 183.83 to 184.87
     - 182.71 to 184.59
   * - 131
     - 8 of 8
     - 185.61 to 186.95
     - 184.81 to 186.46
     - 185.39 to 186.74
     - 184.42 to 186.33
   * - 132
     - 7 of 8
     - 186.73 to 188.00
     - 186.18 to 188.00
     - 186.50 to 187.95
     - 185.04 to 186.88
   * - 133
     - 1 of 8
     - 187.28 to 188.00
     - 186.84 to 188.00
     - 187.08 to 188.01
     - 185.82 to 187.67
   * - 134 to 161
     - 0 of 224
     - 188.00
     - 188.00
     - 187.94 to 188.05
     - 185.23 to 187.93
   * - 193, 257, 500, 1,000, 1,500
     - 0 of 40
     - 188.00
     - 188.00
     - 187.95 to 188.08
     - 182.31 to 187.63
   * - 1,501, 2,000, 3,000, 4,500, 5,000
     - 0 of 40
     - 188.00 to 188.03
     - 188.00
     - 187.84 to 188.17
     - 177.40 to 187.49
   * - 5,200
     - 2 of 8
     - 187.93 to 188.00
     - 187.71 to 188.00
     - 187.74 to 188.04
     - 176.26 to 185.59
   * - 5,454
     - 2 of 8
     - 187.71 to 188.02
     - 186.81 to 188.00
     - 187.69 to 188.13
     - 178.07 to 186.10
   * - 5,455
     - 0 of 8
     - 188.00 to 188.05
     - 188.00
     - 187.92 to 188.16
     - 178.24 to 186.14
   * - 5,700
     - 5 of 8
     - 187.94 to 188.01
     - 187.80 to 188.00
     - 187.79 to 188.04
     - 175.46 to 184.90
   * - 6,000
     - 3 of 8
     - 187.65 to 188.00
     - 186.85 to 188.00
     - 187.56 to 188.03
     - 178.76 to 186.08
   * - 7,000
     - 4 of 8
     - 187.88 to 188.07
     - 187.71 to 188.00
     - 187.79 to 188.13
     - 175.09 to 184.73
   * - 7,500
     - 5 of 8
     - 187.32 to 188.01
     - 186.06 to 188.00
     - 187.22 to 188.07
     - 173.58 to 186.38
   * - 8,000
     - 8 of 8
     - 187.34 to 188.04
     - 186.48 to 187.94
     - 187.23 to 188.11
     - 166.95 to 186.40
   * - 8,192
     - 7 of 8
     - 186.38 to 188.02
     - 185.34 to 188.00
     - 186.31 to 188.04
     - 178.72 to 184.82
   * - 8,206
     - 7 of 8
     - 187.24 to 188.05
     - 186.76 to 188.00
     - 187.20 to 188.09
     - 178.54 to 185.01
   * - 8,207
     - 8 of 8
     - 164.75 to 171.03
     - 158.81 to 164.12
     - 164.69 to 171.02
     - 153.07 to 168.65
   * - 8,300
     - 8 of 8
     - 164.45 to 169.04
     - 160.45 to 166.12
     - 164.39 to 168.96
     - 152.39 to 162.09
   * - 8,500
     - 8 of 8
     - 165.63 to 169.66
     - 160.54 to 167.76
     - 165.45 to 169.48
     - 147.31 to 163.51
   * - 9,000
     - 8 of 8
     - 165.33 to 169.69
     - 161.83 to 166.50
     - 165.25 to 169.69
     - 154.40 to 164.38
   * - 9,230
     - 8 of 8
     - 167.41 to 170.22
     - 161.41 to 165.65
     - 167.38 to 170.08
     - 155.79 to 165.71

By this criterion the block carries 96 bytes, 105 to 128 bytes, every size
from 134 to 161 bytes and each measured size from 193 to 5,000 bytes at full
rate, and 5,455 bytes as well. The smallest full-rate size is 134 bytes. The
runs at 104 and 133 bytes repeat the figures of the section above exactly.
The misses fall into four bands:

- 97 to 104 bytes, 174.68 to 188.00 in the direction means, short on every
  seed up to 103 bytes and on 5 of 8 at 104 bytes.
- 129 to 133 bytes, 182.56 to 188.01, short on 7 of 8 seeds at 132 bytes and
  on 1 of 8 at 133 bytes.
- 5,200 to 8,206 bytes, 186.31 to 188.16. Every measured size but 5,455
  bytes is short on 2 to 8 of the 8 seeds. At each size the worst ingress
  group falls 1.1 to 10.0 packets behind its offered load over the window
  (10.0 at 8,192 bytes with seed 4), which is more than one packet left over
  at the window's end. We have not traced the cause. It is not the pair count, because
  5,454 bytes (a payload of 85 pairs, three packets fit in 256) is short on
  2 seeds while 5,455 bytes (86 pairs) is not.
- 8,207 to 9,230 bytes, 164.39 to 171.03. A payload above 8,192 bytes takes
  more than 128 of its owner's 256 pairs, so a second packet no longer fits
  while the first waits for a busy egress, the cause that the rate model
  gives for 9,000 bytes. The step falls exactly there, from 187.20 to 188.09
  at 8,206 bytes to 164.69 to 171.03 at 8,207 bytes.

An ingress mean above 188.00 (up to 188.07) is a source that catches up on a
backlog from before the window. Egress means above it come from the stored
backlog falling over the window.

Nothing failed. These were not checked:

- Sizes between the sampled points above 161 bytes. The full-rate band from
  134 to 5,000 bytes and the short band from 5,200 to 8,206 bytes rest on
  their sampled sizes, and 5,001 to 5,199 bytes were not run.
- Whether the shortfall at 5,200 to 8,206 bytes keeps growing on a longer
  window.
- A warm-up of 6,000 cycles. Every run used 4,000.

Workload
--------

The bench's workload run now sends this traffic at 97 bytes, the worst size
below 133 bytes, with seed 1. It reads::

    FIGURE ingress_mean_bits_per_cycle 176.15
    FIGURE ingress_lowest_bits_per_cycle 175.73
    FIGURE egress_mean_bits_per_cycle 176.08
    FIGURE egress_lowest_bits_per_cycle 174.47
    FIGURE line_bits_per_cycle 176.08

The line rate is the lower of the two direction means over the four port
groups. Each egress carries only the random share of the traffic that it is
sent, so its lowest group reads up to 5.1 bits per cycle below the mean at
full-rate sizes too (183.89 at 96 bytes with seed 4), and a lowest-group
figure could not reach 188 at any size. The egress mean also lags the
ingress by the packets in flight at the window's ends (187.99 at 96 bytes).

The power check takes the first 2,000 cycles of its window (``power_start_ns``
to ``power_end_ns``). The run no longer fails on the rate, which the goal
``bench_line_bits_per_cycle`` judges. The bench's twelve runs take 12.0 to
12.9 s together (two runs of ``signoff run --only lock,design,bench``), and
coverage and mutants pass with it on the top (lines 99.86%, branches 99.34%,
mutants 30 of 30 and 20 of 20). The slice's bench passes on it too.

Not run
-------

- Sizes under 96 bytes, and the sizes between the sampled points above 161
  bytes (section Bands over 240,000 cycles).
- The workload on the synthesized and final netlists (gatesim), which now
  simulates 65,751 cycles in place of 4,271.
- The power check on the new window, which needs the layout.
