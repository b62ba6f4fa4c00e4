First synthesis and the choice of NUM_CMAC
==========================================

The partition was synthesized with the flow's own settings (``flow/part_synth.tcl``: LVT and RVT at the slow
corner, hierarchy kept, delay-mapped gates without full-adder cells) at both values of ``NUM_CMAC``, on RTL
commit 44a2169. The counts are Yosys's ``stat`` of the mapped netlist, buffers and ties included.

.. list-table::
   :header-rows: 1

   * - NUM_CMAC
     - Cells
     - Buffers and ties
     - Cell area (um2)
   * - 3
     - 60,499
     - 2,662
     - 7,348
   * - 4
     - 72,406
     - 3,056
     - 8,773

The specification sets ``NUM_CMAC`` to the value whose partition is nearest the estimate of 28,000 cells, so the
design uses three MACs and combines one subcarrier every 32 / 3 = 10.67 clocks. An earlier netlist of the
same RTL before its timing rework (commit ee8969a) gave 52,363 and 61,945 cells, and pointed the same way.

Both counts are about twice the estimate. The largest modules at three MACs are the three complex MACs
(about 7,000 cells each, with their carry-save multipliers and four-layer accumulators), the downdate unit
(about 9,900) and the combiner's operand and result registers. Every ASAP7 flop has only a QN output, so
each state bit also costs an inverter. The partition stays under the specification's limit of 56,000 cells
times 1.5 that sign-off allows a synthesized netlist, but the estimate was not met. This is listed as open
in the README.
