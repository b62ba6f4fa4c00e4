Mutant check and the Yosys reading of the downdate buffers
==========================================================

The first mutant check stopped before drawing any mutant, because the RTL as Yosys reads it failed the
workload run with no mutant on, while the RTL itself passed every run::

    error run: with no mutant on, run test=workload of ulc_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL [75782] output symbol 3 group 0: 000000000000000000000000007e0022, expected
    006700a0ff42011f00a1ff2500faffbf from set0_dd12

Only layer 0 survived the first downdate. Replacing one module at a time by its Yosys reading located it in
``ulc_part_downdate``. Its word buffers updated a field with a variable indexed part-select on the left side
(``word[update_field*16 +: 16] <=``). Yosys reads that as the field value shifted into the word, and its
Verilog writer prints the shift as a part-select with a negative base, which Verilator evaluates as zero for
every field but field 0. The buffers now decode the field and write constant part-selects (commit 9070245),
with the same registers, enables and latency. All nine runs still pass with the same figures.

The mutant check then ran to the end on ``ulc_top``:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
   * - All modules
     - 26 of 30 (one more proved equivalent and replaced)
     - 26
   * - Control logic
     - 19 of 20 (one proved equivalent)
     - 14

The survivors are the detector's flag clock-gate enable inverted, the fault controller's arm-state decode
stuck at 1, bit 2 of a load credit counter stuck at 0, the first stage of the ring reset's synchronizer in
the core stuck at 0, and the status crossing's reset stuck at 0. The all-modules bar is met with no margin, so
these need better tests.

The bench then gained two checks from the specification (commit b25120e): detector flags judged on the whole
symbol, with a chain silent until the symbol's final sample, and STATUS read right after a ring reset that
outlived a swap. They catch the detector's flag-gate mutant and the ring reset's synchronizer mutant, and the
all-modules draw rose to 28 of 30. The three survivors left change no port in any run, as a comparison of every
port over all nine runs showed.
