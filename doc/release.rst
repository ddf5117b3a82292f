SHG release 1.0
===============

Release 1.0 hands SHG to chip integration in two revisions of one
synthesized netlist. The base has the readout bus in the east slot of the
north edge and port budgets of 4.7 ns. The ECO revision is made from the
base's routed database, moves the readout bus to the west slot and meets
the link neighbor's final budgets of 6.9 ns. The chip integrates the ECO
revision. Both are signed off against the release bars by ``make
signoff``, and the figures of this release come from the run named in the
README.

Deliverables
------------

Every view is built from the repository by ``make``, into ``build/``.

=============================  ===========================  ===========================
Deliverable                    Base                         ECO
=============================  ===========================  ===========================
Merged GDS                     ``build/views/shg.gds``      ``build/eco/views/shg.gds``
Abstract (LEF), one for each   ``build/views/shg.lef``      ``build/eco/views/shg.lef``
pin placement
Netlist                        ``build/views/shg.v``        ``build/eco/views/shg.v``
Liberty at ss, tt and ff       ``build/views/shg_*.lib``    ``build/eco/views/shg_*.lib``
SPEF at ss, tt and ff          ``build/views/shg_*.spef``   ``build/eco/views/shg_*.spef``
SDC of ``func`` and ``shift``  ``build/views/shg_*.sdc``,   ``build/eco/views/shg_*.sdc``,
                               4.7 ns budgets               6.9 ns budgets
Made by                        ``make views``               ``make eco-views``
Sign-off configuration         ``signoff/shg.toml``         ``signoff/shg_eco.toml``
=============================  ===========================  ===========================

The ECO is the script ``eco/eco.tcl`` with its constraints in ``eco/``,
run by ``make eco`` on the base's final database. ``make eco-check``
compares the two abstracts and shows that no lane pin, ``clk`` or
``rst_n`` moved. The integration notes (*SHG integration notes*) give the
pins, power, clocks, port timing, test access and what the block leaves to
the chip. The specification, the interface, the design review and the
verification record are in ``doc/``, and every run that decided the layout
is recorded in ``runs/``.

Known limits
------------

* The SRAM macro has a typical-corner timing view only. Paths that touch
  it are timed with that view at every corner and derated, and the macro
  power is the specification's 6 mW for each macro, so these figures are
  estimates.
* Clock insertion delay is 3.049 ns at the slow corner in the base and
  3.055 ns in the ECO, against 3.5 ns, so 0.45 ns is left. The placed
  estimate of the tree reads about 0.6 ns early against the routed and
  extracted figure, because the routed clock wires carry about twice the
  capacitance per micron that the estimate assumes. A new placement must
  therefore be judged on the routed figure.
* The ECO's worst setup path, from ``readout_ready`` into the streamer,
  keeps 0.316 ns at the slow corner. Its budget of 6.9 ns leaves the
  block 6.4 ns for a path of about 3 mm.
* Three mutants of sign-off's default draw survive, and one of its second
  draw. The verification record gives the reason for each. The phase unit
  bench catches the fourth, but sign-off counts benches of the top level
  only.
* Metal fill and the density rules are left to the chip. Sign-off ran the
  kit's rules with density unchecked, and the SRAMs were checked at their
  pins as the kit's black boxes.
* Power comes from the workload run without cell delays, so glitch power is
  left out.
* The Murphi models of the set handover and the bank loop run with ``make
  model``, outside CI and outside sign-off. The pipeline report measures
  the slow corner only.
