Stations without logic, and the hold cells
==========================================

Run release-03 signed off, but its netlist put an inverter between the
transmit stations on every one of the 544 bits, and its flow added 7,209
hold delay cells, about a tenth of the block's cells. This record covers
the changes that followed, judged on build cand1 (``make final`` on commit
``50c1418`` with the working tree's register file abstract, and sign-off's
timing of that layout, ``--out build/signoff/cand1``).

Transmit stations
-----------------

The scan flops have only an inverted output, and synthesis keeps every
register's polarity, so each station flop was followed by an inverter: one
between the stations and one ahead of ``ft_out``. Each station now gives
its register out inverted (``q_n``), so the bus runs inverted between the
two stations and the flops' own outputs serve. A synthesis of the two
stations alone gave 16 registers and no other cell for 8 bits.

The first build of that change still failed the new ``check-feedthrough``
on 487 bits::

    FAIL feedthrough: 57 of 544 bits pass
    west to east passes rebuffer5513 (INVx1_ASAP7_75t_L)

Placement, scan and clock-tree repair drive the 355 um station nets
through inverter pairs. The routing stage now makes buffers of every
inverter on the feedthrough's paths before the routes are finished (1,750
in cand1), and the change stage puts a buffer at each output that a
register drives, because sign-off's electrical check failed 543 ``ft_out``
ports driven straight from the east flops.

.. list-table:: Feedthrough, release-03 against cand1 (sign-off parasitics)
   :header-rows: 1

   * - Figure
     - release-03
     - cand1
   * - Cells after synthesis
     - 50,896
     - 50,281
   * - Inverters on the feedthrough's paths, final netlist
     - 2,978 (544 bits fail)
     - 0 (544 bits pass)
   * - Setup slack at SS: ``ft_in`` to west, west to east, east to ``ft_out`` (ps)
     - 160.3, 202.0, 219.0
     - 183.5, 205.6, 265.0
   * - Hold slack at FF, same paths (ps)
     - 20.6, 160.2, 48.2
     - 13.9, 159.0, 47.2

Hold delay cells
----------------

``scripts/hold_cells.py`` follows each hold cell to the endpoint it feeds
and classes the endpoint. On release-03 two classes came from the clock
structure: scan links from one decision-queue clock gate's flops to
another's (2,020 cells) and between gated and free branches (968). The
chains were stitched by place, and the eight gates' 265 flops each are
mixed over the whole placement fence, so 1,704 links crossed between
gated branches, whose arrivals differ by up to 30 ps. Each band's flops
are now ordered by clock net, every gated group as one stretch inserted
where it adds the least wire.

The SRAMs took no hold cells in release-03 (the early clock taps cover
their inputs) and four in cand1, so no SRAM class needed a change. The
input ports' share follows from a minimum input delay of 0 at the mean
clock arrival and stands. It rose on the receive port, because setup
repair now keeps a margin and speeds some of those paths.

.. list-table:: Hold delay cells by endpoint class
   :header-rows: 1

   * - Class
     - release-03
     - cand1
   * - Input ports: receive, receive-post, placement, feedthrough, test
     - 676, 533, 26, 1,471, 18
     - 1,339, 487, 41, 1,719, 18
   * - SRAM inputs, every table
     - 0
     - 4
   * - Scan links in one gated branch
     - 3
     - 76
   * - Scan links in the free branches
     - 606
     - 689
   * - Scan links across gated branches
     - 2,020
     - 66
   * - Scan links between a gated and a free branch
     - 968
     - 12
   * - Other register inputs
     - 863
     - 314
   * - Output ports
     - 25
     - 12
   * - Total
     - 7,209
     - 4,777

Setup margin
------------

The first build of the station change ended at +12.5 ps of setup at SS
in sign-off's timing, on ``rx_valid`` into ``u_align.accepted_pointer``,
below the 20 ps that hold work must leave. Detailed routing moved the
flow's worst slack by 6 to 9 ps either way, so setup repair now aims at
15 ps after the tree and 25 ps on the global routes. Cand1 ended at
+38.6 ps at SS and +7.2 ps of hold at FF in the flow's timing.

Cand1 then failed sign-off's slew limit of 320 ps at 17 pins at SS, the
worst 416 ps at ``rebuffer6285/A``. Fourteen were on the inverted
``test_mode`` that idles the SRAM banks, which repair never saw because
the constraints hold ``test_mode`` constant, and the rest on single long
nets that detailed routing made slower than the global routes. Repair on
the global routes now lifts the case on both test controls and keeps 30%
of each slew limit in hand, against 10% before. Trial-slew (the routing
and change stages of cand1 with that) still left three pins 2 ps over at
SS, all on cells that the timing repairs had added, so slew repair now
runs again after them.

Cand1 also failed sign-off's 60 ps clock slew at TT at 28 pins (64.5 ps
at ``u_placement.queued_page[318]``). Each decision-queue gate's flops
are spread over the whole placement fence, and the tree's leaves held
clusters of 24 flops up to 16 x 50 um. A leaf cluster is now at most
30 um across as well as at most 24 sinks.

These last two changes went into run release-04 without a trial of their
own; its record gives their effect.

Not checked here
----------------

Cand1 is not a whole sign-off run (bench, coverage and mutants were left
out); run release-04 is. The
free branches' scan links (689 cells) would need the chains ordered by
clock-tree leaf after the tree is built, which was not tried.
