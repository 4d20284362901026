Mahaleb-CCD integration
=======================

Mahaleb-CCD is delivered as one hardened block, ``mahaleb_ccd``, routed on
ASAP7 with 36 ``fakeram7_128x64`` and 9 ``fakeregfile_128x64`` macros inside.
The SoC places it as a macro, connects its supplies on M9 and its 481 signal
ports on three edges. Port functions, registers and timing budgets are given
in the Mahaleb-CCD interface, and the derivation of the outline in the
Mahaleb-CCD specification, section Floorplan.

Outline
-------

The block is a rectangle with its origin at the lower left corner. All
coordinates are in micrometres.

==========================  ===============================================
item                        value
==========================  ===============================================
size                        257.634 by 198.180
core                        1.080 inside each edge
keep-out (northeast)        x from 193.212 to 257.634, y from 132.066 to
                            198.180
layers used by signals      M1 to M7
layers used by the grid     M1, M2 and M5 to M9
==========================  ===============================================

The keep-out holds no cells, rows, macros or wiring below M5. The abstract
obstructs M1 to M4 over the whole keep-out, so the SoC can place nothing
there and route no wire below M5 there either. Above M4 the keep-out carries
only the block's supply straps and a few signal wires. Over the rest of the
block M1 to M4 are almost fully obstructed and M5 to M7 in part, and M8 and
M9 hold only the supply straps.

Supplies
--------

The block has one supply domain, with the pins ``VDD`` (power) and ``VSS``
(ground). Each is a set of vertical straps on M9, 1.6 wide, that run from
y = 1.071 to y = 197.109 and alternate with those of the other net across
the whole width, one strap of each net every 10.8 um. The abstract gives
the position of every strap.

The block has no supply pins on lower layers. Because M9 is the top routing
layer of the kit, the SoC grid must land on these straps on M9 or through V9
from the Pad layer.

Pin edges
---------

Signal pins are 0.024 by 0.084 shapes on the die edge, 0.24 apart or more.
The pin order file, ``mahaleb_ccd_pins.csv``, lists every pin with its
direction, bus index, edge, layer and centre, sorted by edge and by position
along it.

======================================  =====  =====  ===========================
ports                                   edge   layer  centres
======================================  =====  =====  ===========================
``s_new_*``                             west   M4     y from 133.3 to 179.6
``s_ref_*``                             west   M4     y from 23.6 to 61.3
``m_coh_*``                             east   M4     y from 73.3 to 114.3, below
                                                      the keep-out
``clk``, ``rst_n``, ``presetn``,        south  M5     x from 136.2 to 138.6
``pclk``
``apb_*``, ``irq``, ``scan_*``,         south  M5     x from 2.0 to 255.5
``test_mode``
======================================  =====  =====  ===========================

Clocks and resets
-----------------

The SoC provides two clocks that are asynchronous to each other, and one
active-low reset for each.

===========  ======  ======  =========================================
port         func    shift   function
===========  ======  ======  =========================================
``clk``      709 ps  10 ns   core clock
``pclk``     5 ns    10 ns   APB clock
``rst_n``    -       -       core reset, asserted asynchronously
``presetn``  -       -       APB reset, asserted asynchronously
===========  ======  ======  =========================================

The minimum reset lengths and the state of the ports during reset are given
in the Mahaleb-CCD interface, section Resets at the ports.

Both clocks have their own tree inside the block. The Liberty models carry
its early and late insertion delay as clock tree path arcs, so the SoC tree
can be balanced against it. The port budgets count from the mean clock
arrival at the block's registers, as the Mahaleb-CCD interface, section
Integration, gives them. Against an SoC tree that ignores the insertion
delay, the hold requirements at the input pins are therefore large, because
the data must stay until the clock has passed the block's own tree.

Modes
-----

In functional use ``scan_en`` and ``test_mode`` must be held low, and
``scan_out`` can be left open, since its value is not defined in that mode.
In scan shift both are held high, ``rst_n`` and ``presetn`` bypass their
synchronizers and the tester controls every reset. The block has 16 chains.
Chains 0 to 14 shift on ``clk`` and chain 15 on ``pclk``, and no chain crosses
clocks. The modes are defined in the Mahaleb-CCD specification, section
Clocks, resets and modes.

Hand-off views
--------------

The views are built by ``make handoff`` from the routed database of the last
layout stage, into ``build/handoff``. Each corner's timing views come from a
run of their own with that corner's Liberty alone, because with several
corners loaded the fast view takes the slow clock-to-output and hides hold
misses at the top. ``manifest.tsv`` gives the SHA-256 of each file and what
produced it.

=============================  ==========================================  ==========================================
file                           contents                                    produced by
=============================  ==========================================  ==========================================
``mahaleb_ccd.gds``            layout                                      copy of the final GDS stream
``mahaleb_ccd.lef``            abstract with signal pins, supply pins and  ``write_abstract_lef`` on the routed
                               obstructions                                database
``mahaleb_ccd.v``              netlist without supplies and fill cells     ``write_verilog`` on the routed database
``mahaleb_ccd_func.sdc``       functional constraints                      ``write_sdc`` after reading them, with SS
                                                                           and FF loaded
``mahaleb_ccd_shift.sdc``      scan shift constraints                      as above
``mahaleb_ccd_<corner>.lib``   timing model of the functional mode         ``write_timing_model`` with one corner's
                                                                           Liberty, from the functional constraints
                                                                           without ``set_driving_cell``
``mahaleb_ccd_<corner>.spef``  parasitics                                  ``extract_parasitics`` with the kit's RC
                                                                           rules
``mahaleb_ccd_pins.csv``       pin order                                   pin shapes of the routed database
=============================  ==========================================  ==========================================

======  ======  ===========  ============================
corner  supply  temperature  ``<corner>`` in file names
======  ======  ===========  ============================
SS      0.63 V  100 C        ``ss``
TT      0.70 V  25 C         ``tt``
FF      0.77 V  0 C          ``ff``
======  ======  ===========  ============================

The constraints are written by the timing tool rather than copied, so that
they stand alone. The source constraints find the register at the mean clock
arrival with a procedure of the sign-off tools, and the written ones name
that register. The driving cell is written without its library, so that a
run at any corner can read the files. The timing models are written without
the driving cell, because the model writer would add its delay to every arc.

Note the following limits of the views:

* The SRAM macros are the kit's abstracts. They have no layout, so their
  cells are empty in the GDS, and their only Liberty is a typical view, which
  serves all three corners with twice the derate of the cells. Timing through
  the macros, inside the models too, rests on that Liberty.
* Power and IR-drop figures rest on the SRAM abstracts and are estimates.
  The power analysis adds 1.5 mW for each macro to the power of its Liberty
  view. Fed over its M9 pins, the block's own static drop is about 1.1% on
  each rail, which the SoC's drop adds to.
* The kit's extraction rules hold one process model, so the three SPEF files
  carry the same parasitics, equal to rounding.
* The timing models cover the functional mode only. They leave out
  exceptions written with ``-to`` or ``-through``, which in the functional
  constraints are the bounds between ``clk`` and ``pclk``.
