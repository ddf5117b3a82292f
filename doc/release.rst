SHG release 1.1
===============

Release 1.1 hands SHG to chip integration in three revisions. The base has
the readout bus in the east slot of the north edge and port budgets of
4.7 ns. The ECO revision is made from the base's routed database, moves
the readout bus to the west slot and meets the link neighbor's final
budgets of 6.9 ns. The metal-only revision ``shg_metal_eco`` is made from
the ECO revision's routed database in metal alone, and adds the same-index
rule of the bin mappers (specification, Bin mapping), which the link
neighbor's final coincidence sorter needs. The chip integrates the
metal-only revision. Its pins, abstract and base layers are the ECO
revision's, so a chip that has placed the ECO revision takes it with new
metal masks only.

Release 1.1 also designs spare cells into the base layers, 73 groups of 14
cells (specification, Spare cells), so that both later revisions carry
them. The metal-only revision uses 77 of them. The three revisions are
signed off against the release bars by ``make signoff``, and the figures of
this release come from the run named in the README.

Deliverables
------------

Every view is built from the repository by ``make``, into ``build/``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Deliverable
     - Base
     - ECO
     - Metal-only
   * - Merged GDS
     - ``build/views/shg.gds``
     - ``build/eco/views/shg.gds``
     - ``build/metal/views/shg.gds``
   * - Abstract (LEF)
     - ``build/views/shg.lef``
     - ``build/eco/views/shg.lef``
     - ``build/metal/views/shg.lef``, equal to the ECO's
   * - Netlist
     - ``build/views/shg.v``
     - ``build/eco/views/shg.v``
     - ``build/metal/views/shg.v``
   * - Liberty at ss, tt and ff
     - ``build/views/shg_*.lib``
     - ``build/eco/views/shg_*.lib``
     - ``build/metal/views/shg_*.lib``
   * - SPEF at ss, tt and ff
     - ``build/views/shg_*.spef``
     - ``build/eco/views/shg_*.spef``
     - ``build/metal/views/shg_*.spef``
   * - SDC of ``func`` and ``shift``
     - 4.7 ns budgets
     - 6.9 ns budgets
     - 6.9 ns budgets
   * - Made by
     - ``make views``
     - ``make eco-views``
     - ``make metal-views``
   * - Sign-off configuration
     - ``signoff/shg.toml``
     - ``signoff/shg_eco.toml``
     - ``signoff/shg_metal_eco.toml``

The ECO is the script ``eco/eco.tcl`` with its constraints in ``eco/``, run
by ``make eco`` on the base's final database. ``make eco-check`` compares
the base and ECO abstracts and shows that no lane pin, ``clk`` or ``rst_n``
moved. The metal-only revision is the script ``eco/metal_eco.tcl`` with
its routing, splice and timing steps beside it, run by ``make metal`` on
the ECO revision's final database, and the patches ``eco/range_rtl.patch``
and ``eco/range_bench.patch``, which ``make range-src`` applies to copies of
the frozen RTL, model and bench. ``make metal-check`` compares its layout
with the ECO revision's: the spares it used, the wiring of every net, a
layer-by-layer XOR of the two GDS and the clock figures. The integration
notes (*SHG integration notes*) give the pins, power, clocks, port timing,
test access and what the block leaves to the chip.

Known limits
------------

* The metal-only revision's clock figures differ from the ECO revision's
  by up to 3 ps (mean port register arrival 2.817 against 2.814 ns at the
  slow corner), although every clock net keeps its wiring exactly. The new
  and rerouted wires beside the clock wires change their coupling in the
  extraction. The project's check requires the figures equal, so it fails
  and stands in the pending list.
* The metal-only change reroutes 83 existing nets whole, and its XOR shows
  every layer from ``mcon`` to ``met4`` changed. A change of eight masks
  costs more than one confined to the lower metals.
* Near mappers 2 and 3 no complete spare group is left, and the farthest
  spare that lane 3 uses lies 152 um from its flops. A second change in
  those mappers would reach further.
* The spare rule covers gates, flops and clock gates. Repeaters and
  inverters that repair spread along long wires are not covered, and the
  farthest lies 930 um from a group.
* The SRAM macro has a typical-corner timing view only. Paths that touch
  it are timed with that view at every corner and derated, and the macro
  power is the specification's 6 mW for each macro, so these figures are
  estimates.
* The placed estimate of the clock tree reads about 0.6 ns early against
  the routed and extracted figure, because the routed clock wires carry
  about twice the capacitance per micron that the estimate assumes. A new
  placement must therefore be judged on the routed figure.
* Three mutants of sign-off's default draw survive, and one of its second
  draw, in all three revisions. The verification record gives the reason
  for each.
* Metal fill and the density rules are left to the chip. Sign-off ran the
  kit's rules with density unchecked, and the SRAMs were checked at their
  pins as the kit's black boxes.
* Power comes from the workload run without cell delays, so glitch power is
  left out.
* The Murphi models run with ``make model``, outside CI and outside
  sign-off.
