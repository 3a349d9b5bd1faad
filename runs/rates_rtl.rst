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

- Sizes under 96 bytes, from 161 to 1,499 bytes and from 1,501 to 8,999
  bytes.
- The 240,000-cycle window at the other sizes and seeds.
- The workload on the synthesized and final netlists (gatesim), which now
  simulates 65,751 cycles in place of 4,271.
- The power check on the new window, which needs the layout.
