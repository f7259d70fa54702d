Integration notes
=================

These notes are for the chip team that places ``jyc_top`` next to the composite
front end, the chroma demodulator and the memory controller. The ports and
registers are in :doc:`interface`, and the processing in :doc:`spec`.

Clocks
------

``clk_core`` comes from the chip clock generator on the west edge and
``clk_mem`` from the memory controller on the south edge. The two are
asynchronous, and the block needs no phase relation between them. The divided
clocks are made inside the block from ``clk_core``, so the block has no other
clock input.

The port budgets (input delay 3.3 ns on ``cin_*``, output delay 2.9 ns on
``yc_*``, 4.1 ns each way on ``mem_*``) count from the mean clock arrival at the
block's port registers, not from the clock pin. The front end's launching
registers and the demodulator's capturing registers must therefore be clocked
at that arrival, within the 0.6 ns skew limit. The block's clock latency budget
is 2.5 ns from the ``clk_core`` pin to the stripe clock pins and 1.3 ns inside a
stripe, so the arrival at the port registers is about 2.5 ns after the pin. The
measured latency of each level is in ``runs/``.

Resets
------

``rst_n`` and ``rst_mem_n`` may be asserted and released in any order and at any
time. Each is synchronized inside the block. After ``rst_n`` the block waits for
a field mark, and records on the first two ``clk_core`` edges after the release
are dropped. The memory controller must not be reset together with
``rst_mem_n`` if it still owes read data, or it must drop those reads itself:
the block counts the reads it is owed across ``rst_mem_n`` and takes and
discards that many responses before it issues a new request. The port takes
responses from the fourth ``clk_mem`` edge after ``rst_mem_n`` rises, whatever
the state of ``rst_n``.

Memory controller
-----------------

The controller must keep reads and writes in the order they were taken, and
return read data in request order. The block holds a presented request until it
is taken, also across a reset of the core side. It needs about 0.09 words per
``clk_mem`` cycle at the NTSC rate, so ``MEM_OUTSTANDING`` must be at least the
controller's read latency in ``clk_mem`` cycles divided by 10 (the reset value,
8, covers 80 cycles). The block uses four field buffers of 2^17 words above
``MEM_BASE << 19``, that is 4 MiB of 64-bit words.

Scan
----

In shift mode ``test_mode`` is 1, every clock gate is open, the divided clocks
become ``clk_core``, and ``rst_n`` reaches the flops past the synchronizer, so
shifting never clears a chain. Both clocks run at 20 MHz. The tester must change
``rst_n`` and ``rst_mem_n`` only while both clocks are stopped, because in shift
each reset also reaches the other clock's flops and its removal is timed only
against its own clock. The top has eight chains, into which the four chains of
each stripe are stitched. The RTL links the stripes' chains, and the flow puts
the top's own flops behind them, with a lockup latch at each change of clock
root. The last chain holds the ``clk_mem`` flops, so no chain crosses between
the two clocks.

.. list-table::
   :header-rows: 1

   * - chain
     - stripe chains, in shift order
     - length
   * - 0
     - ``u_stripe0`` 0 and 1
     - 2,877
   * - 1
     - ``u_stripe0`` 2 and 3
     - 2,877
   * - 2
     - ``u_stripe1`` 0 and 1
     - 2,877
   * - 3
     - ``u_stripe1`` 2 and 3, ``u_stripe2`` 0
     - 2,981
   * - 4
     - ``u_stripe2`` 1 and 2
     - 2,878
   * - 5
     - ``u_stripe2`` 3, ``u_stripe3`` 0
     - 2,878
   * - 6
     - ``u_stripe3`` 1, 2 and 3
     - 2,982
   * - 7
     - none (``clk_mem`` flops)
     - 325

Lengths count flops, from the placed database's chain summary.

Power
-----

Each stripe has its supply pins on TopMetal1 straps, and the top adds a
TopMetal2 grid over the whole die. The static IR-drop limit of 3% per rail is
split as 1.5% in a stripe and 1.5% in the top, because the drops of the two
levels add. With ``IDLE_EN`` set the block gates its clocks after 4,096 core
cycles without input, which is what the standby rating relies on.
