RTL freeze
==========

The RTL is frozen at commit ``49fe846``, the last commit that changed ``rtl/``. From here on an RTL
change needs a reason from a report, a review or a failing test, named in its commit.

The freeze follows the whole sign-off of the third layout and the bench work on the mutant draw,
none of which called for an RTL change. The rtl check's failure on that layout came from how
synthesis named array bits and valued reads past an array's end, and was mended in synthesis
(commit ``097003d``), not in the RTL.

Scan netlist and outline
------------------------

The floorplan stage reads the synthesized netlist of the frozen RTL and counts every flip-flop at
the area of the scan twin that replaces it (``1_floorplan.log``, commit ``389f6c8``). The
derivation is in the specification, section Sizes and margins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells of the scan netlist
     - 49,505, of them 10,132 scan flip-flops
   * - Cell area
     - 1,007,816 um2
   * - Macro area (11 SRAMs)
     - 1,418,720 um2
   * - Core, at 52% utilization plus the 250 um keep-out
     - 2,174.88 um by 2,177.28 um, at (356.64, 355.32) um
   * - Die
     - 2,888 um by 2,888 um

The placed design reaches 54.6% (``make check-floorplan``), inside the 8 points of growth allowed for
scan, buffers and repair.

Coverage and mutants
--------------------

Both stay in CI (``make ci`` runs ``signoff --only lock,design,bench,coverage,mutants``). At the
freeze the mutant draw caught 28 of 30 (``build/signoff/mut_2``, 85% needed), and coverage passed
in the whole run of the third layout (3 of 3 items, 90% of lines and branches needed).
