Integration notes
=================

Vicuna-SMA is delivered as one hard block, ``vicuna_sma``, for the chip's top
level. It sits between the filter bank to its west and the telemetry buffer to
its east, with its control port on the south edge. This note tells you what
the chip must provide around it. The ports and registers are in the interface
specification.

Views
-----

``make handoff`` rebuilds the layout where its inputs changed and collects
the views in ``build/handoff/``:

============================== =========================================================
File                           View
============================== =========================================================
``vicuna_sma.gds``             Layout, merged with the kit's cells and SRAMs
``vicuna_sma.lef``             Abstract with pins, obstructions and supply straps
``vicuna_sma_slow.lib``        Timing at the slow corner (1.08 V, 125 C)
``vicuna_sma_fast.lib``        Timing at the fast corner (1.32 V, -40 C)
``vicuna_sma.v``               Scan-inserted netlist of the final layout
``vicuna_sma_slow.spef``       Parasitics at the slow corner (maximum RC)
``vicuna_sma_fast.spef``       Parasitics at the fast corner (minimum RC)
``vicuna_sma_func.sdc``        Functional constraints
``vicuna_sma_shift.sdc``       Scan shift constraints
============================== =========================================================

The views are rebuilt from the repository. None is committed.

Outline and layers
------------------

The die is 2,391.0 x 1,195.6 um. Signals use Metal1 to Metal5 inside the
block, and its pins are on Metal2 to Metal5 at the die edge. The block's own
grid uses Metal5 and TopMetal1. TopMetal2 is free for the chip over the whole
block.

Power
-----

The supply pins are the vertical TopMetal1 straps of VDD and VSS. Feed them
from the chip's TopMetal2 straps where those cross them. The static drop
limit of 3% of the supply is for the block alone, so the chip's share of its
own drop budget must leave room for it, because the two drops add.

Clocks and resets
-----------------

``clk`` (120 MHz) and ``pclk`` (25 MHz) are asynchronous and enter on the
south edge. The block's port budgets count from the mean arrival of its own
clock tree at the port registers, so the chip balances its clock to the block
against that arrival. ``rst_n`` and ``presetn`` are asynchronous, active low,
and synchronized inside the block. Each may be asserted alone, and the
interface specification says what each does.

Port budgets
------------

============================= ========== ===========
Ports                          Direction  Budget
============================= ========== ===========
``s_valid``, ``s_data``        in         3.3 ns
``s_ready``                    out        3.3 ns
``r_valid``, ``r_data``        out        4.2 ns
``apb_*``                      in, out    18 ns
============================= ========== ===========

Each budget is the delay outside the block, from the clock edge at the
sending register to the port, or from the port to the receiving register.

Test
----

Full scan has nine chains, eight on ``clk`` and one on ``pclk``. Hold
``test_mode`` and ``scan_en`` at 1 in shift, at 20 MHz. In functional use both
are 0. ``test_mode`` bypasses the reset synchronizers, so the reset pins drive
the flops directly in test.
