r01: first synthesis at 32 and 16 tags
======================================

The full RTL was synthesized at SS with the func constraints, the usable cell lists and
registers kept by name and polarity. The RTL was commit 659eddd with the versions of job
intake, fetch, ring node, core control and clock control that were then in progress; their
final versions landed in the next commits, so the figures are close but not exact for any
commit. Each netlist was proved equal to its RTL by the equivalence check, with both clocks
listed, ``scan_en`` held at 0 and the scan outputs removed.

.. list-table::
   :header-rows: 1

   * - Tags
     - Cells
     - Registers
     - Standard-cell area (um2)
     - SLVT share
     - Slack, synthesis estimate
   * - 32
     - 61,258
     - 15,570
     - 8,747.9
     - 1.4%
     - +6 ps
   * - 16
     - 58,378
     - 15,147
     - 8,410.9
     - 1.4%
     - +7 ps

Going from 32 to 16 tags saves about 2,900 cells, against the planned 1,500. Both counts lie
above the planned 50,000 cells before any clock tree or repair, so 16 tags comes nearest and
``VCACHE_TAGS`` was set to 16. The planned size is corrected from the first count after the
clock tree, without padding.

Timed with ideal clocks and no repair, the worst slack was -108.8 ps, from ``axi_arready``
through one gate with about 75 loads into ``u_fetch.bursts_outstanding``, followed by the
level-1 head buffer, where a 24-bit compare in the leaf node drives a pop with about 100
loads. Both were given to the RTL for restructuring.

The early sign-off constraint check passed on everything but four items: the limits give no
functional-mode port entry for the clocks, resets, test controls and scan ports. These are
listed in signoff/pending.
