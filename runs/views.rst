Hand-off views of runs r19 and r25
==================================

``make views`` writes the views that go to chip integration from the final databases of both levels: GDS,
LEF, Liberty at SS, TT and FF, the final netlists, SPEF at each extraction corner and a plain SDC for each mode
and corner. This record lists the files that it built from the databases of the runs of record (partition
r18a, top r19b) and the comparison of the plain SDC with the project's constraints. The views were first
built from run r14 (digests in this record's history); the release run will build them again from its own
databases. They were built again from r25a and from r25t, the top that holds the RTL change of commit dbc7b1f (section Run r25,
at the end); the sections before it describe the views and give r19's figures.

The run read the databases and sign-off runs in place (``build/ulc_part/6_final.odb`` with r18a's run,
``build/ulc_top/6_final.odb`` with r19b's), one thread a session: the partition's views first, while the top
was being built (``make -j3`` with make's ``-o`` on the partition's route database, whose stage digest
differs from r18a's by a change in the stage's reporting alone), then ``make -j3 views``.

Without these settings the inputs are ``build/ulc_part/6_final.odb``, ``build/ulc_top/6_final.odb`` and the
sign-off runs in ``build/signoff/ulc_part`` and ``build/signoff/ulc_top``, and the views land in ``build/views/``
(one folder a level, with ``MANIFEST`` beside them).

How each view is made
---------------------

.. list-table::
   :header-rows: 1

   * - View
     - Files (each level)
     - Written by
   * - GDS
     - ``ulc_part.gds``, ``ulc_top.gds`` with the partitions as empty cells, and ``ulc_top_merged.gds`` with
       the partition's layout in all four copies
     - the final stages' own streaming (``flow/part_gds.py``) from a DEF that ``flow/views_layout.tcl`` writes
       from the database. The fakeram macros stay black boxes, as in the flow.
   * - LEF
     - ``ulc_part.lef``, ``ulc_top.lef``
     - the partition's from the abstract's own script (``flow/abstract.tcl``, slow corner), the top's by
       ``write_abstract_lef`` in ``flow/views_layout.tcl``
   * - Liberty
     - ``ulc_part_SS.lib`` to ``_FF``, ``ulc_top_SS.lib`` to ``_FF``
     - ``flow/abstract.tcl`` for the partition and ``flow/views_top_timing.tcl`` for the top, one corner a
       session, from the functional constraints read without ``set_driving_cell``. The top's model takes the
       partition's view of the same corner.
   * - Netlist
     - ``ulc_part.v``, ``ulc_top.v``
     - ``flow/views_layout.tcl``, without the physical-only cells, as the final stage writes it
   * - SPEF
     - ``ulc_part_SS.spef`` to ``_FF``, ``ulc_top_SS.spef`` to ``_FF``
     - copied from the sign-off run folders named above (see below)
   * - SDC
     - ``ulc_part_func_SS.sdc`` and so on, two modes at three corners
     - ``flow/handoff_sdc.tcl`` (see below)

In r14 the partition's Liberty and LEF came out byte for byte the same as the abstract that the top was built
on, although they were timed on sign-off's parasitics rather than the final stage's own extraction; r19's were
not compared with r18a's abstract.

Parasitics
----------

The SPEF files are sign-off's own extraction, copied from ``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef`` of
each level's sign-off run. Sign-off sets each via layer's resistance (V1 to V3 17.2 ohm, V4 and V5 11.8 ohm and
so on) before it extracts, which the flow's ``flow/extract.tcl`` does not, so these are the parasitics that the
level was signed off on. ASAP7 has one rule set, so the three corners' files are one extraction and have the
same digest. Before copying, make compares the run's ``layout/final.v`` with the netlist that it wrote from the
database, and stops where they differ. Pointed at the top's run for the partition's SPEF, it stopped as it
should::

    views: /var/cache/shishi-build/signoff/ulc_top did not read /var/cache/shishi-build/ulc_part/6_final.odb
    make: *** [mk/views.mk:44: build/views_guard/ulc_part/ulc_part_SS.spef] Error 1

The plain SDC
-------------

The committed constraints take every port budget from the mean clock arrival at the registers, through the
sign-off installation's procedure ``at_mean_arrival``. After the clock tree it returns the register clock pin nearest
the mean at every corner, and the SDC gives that pin as ``-reference_pin``, so the constraints need
``/opt/signoff/sdc.tcl`` and the database to be read. ``flow/handoff_sdc.tcl`` reads the mode's constraints on the
final database with sign-off's parasitics of the corner, in OpenROAD as sign-off does, and has the timer write
its own copy of them (``write_sdc``). Each delay with a reference pin then becomes a delay from the ideal clock
edge: the pin's late arrival is added to a ``-max`` input delay and taken from a ``-max`` output delay, and the
early arrival likewise for ``-min``, which is how OpenSTA applies a reference pin. The partition's ``dd_valid``
at SS, for example::

    set_input_delay 542.5200 -clock [get_clocks {clk}] -max -add_delay \
      -reference_pin [get_pins {u_combiner/g_cmac[2].u_cmac/layer_sums[33]_reg/CLK}] [get_ports {dd_valid}]

becomes, with that pin's late arrival of 326.2382 ps::

    set_input_delay 868.7582 -clock [get_clocks {clk}] -max -add_delay [get_ports {dd_valid}]

Each file names its reference registers and their arrivals in its first lines, is in ps and fF with
``set_units``, and sources nothing. Since the arrivals differ by corner, there is one file for each mode and
corner, and a timer reads the file of the corner that it times.

OpenSTA passes no clock through a clock gate held open by its test enable with the kit's sequential views, so in
shift mode the first version left the gated registers out of the mean and chose another reference register than
sign-off's at every corner (at the partition's SS 3.5 ps later). The SDC sessions and the comparison now read the
sequential views without that condition, as sign-off and flat timing do, and the reference registers of all
twelve files are the ones in sign-off's own record of the constraints (``timing/MODE/CORNER/effective.sdc`` of
r14's runs).

Comparison with the project's constraints
-----------------------------------------

``make views-sdc-check`` (part of ``make views``) times each level, mode and corner at SS and FF twice: with the
committed constraints in OpenROAD on the database, as sign-off reads them, and with the plain SDC in OpenSTA on
the netlist, with the same Liberty and SPEF. It compares the worst setup and hold paths of the whole design, from
the inputs and to the outputs, and each port's worst setup and hold slack, and fails where a slack differs by
more than 0.5 ps. It also times the original's worst path itself under the plain SDC, since two endpoints can tie
and either may come first.

The original constraints are timed in OpenROAD because OpenSTA alone reads them differently: the procedure leaves
the macros' clock pins out of the mean only when a database is loaded, so in OpenSTA the partition's five SRAMs
counted as registers. That chose another reference register at SS and moved the port slacks by up to 0.44 ps.
The plain SDC does not depend on it.

All eight sessions passed. Each block gives the session's six worst paths (check, group, endpoint, slack with
the original constraints, slack with the plain SDC, difference) and the ports' summary::

    check group   endpoint                                                         original      handoff difference
  ulc_part func SS
    setup all     u_arbiter/sram_wdata[99]_reg/D                                    23.3744      23.3744   0.0000 ok
    setup inputs  u_update_gate/u_icg/ENA                                           28.8127      28.8127   0.0000 ok
    setup outputs rb_rdata[122]                                                     44.9740      44.9739   0.0001 ok
    hold  all     partial_in[183]_reg/D                                             23.3140      23.3141   0.0001 ok
    hold  inputs  partial_in[183]_reg/D                                             23.3140      23.3141   0.0001 ok
    hold  outputs ps_out_data[60]                                                   73.0677      73.0677   0.0000 ok
    ports: 980 compared, 0 differ by more than 0.5 ps; largest difference within it 0.0001 ps at ps_out_data[160] (setup)
  ulc_part func FF
    setup all     u_update_gate/u_icg/ENA                                          173.3595     173.3595   0.0000 ok
    setup inputs  u_update_gate/u_icg/ENA                                          173.3595     173.3595   0.0000 ok
    setup outputs rb_rdata[127]                                                    185.1724     185.1724   0.0000 ok
    hold  all     u_combiner/g_cmac[1].u_cmac/term_real[0]_reg/D                    11.0608      11.0608   0.0000 ok
    hold  inputs  partial_in[183]_reg/D                                             14.4756      14.4756   0.0000 ok
    hold  outputs ps_out_data[60]                                                   30.5709      30.5709   0.0000 ok
    ports: 980 compared, 0 differ by more than 0.5 ps; largest difference within it 0.0001 ps at ps_in_data[149] (setup)
  ulc_part shift SS
    setup all     partial_in[76]_reg/D                                            3664.6309    3664.6309   0.0000 ok
    setup inputs  partial_in[76]_reg/D                                            3664.6309    3664.6309   0.0000 ok
    setup outputs rb_rdata[122]                                                   3683.2947    3683.2942   0.0005 ok
    hold  all     partial_in[183]_reg/D                                             23.3140      23.3141   0.0001 ok
    hold  inputs  partial_in[183]_reg/D                                             23.3140      23.3141   0.0001 ok
    hold  outputs ps_out_data[60]                                                   73.0677      73.0677   0.0000 ok
    ports: 980 compared, 0 differ by more than 0.5 ps; largest difference within it 0.0010 ps at ps_out_data[145] (setup)
  ulc_part shift FF
    setup all     partial_in[44]_reg/D                                            3773.7742    3773.7742   0.0000 ok
    setup inputs  partial_in[44]_reg/D                                            3773.7742    3773.7742   0.0000 ok
    setup outputs rb_rdata[127]                                                   3823.4922    3823.4927   0.0005 ok
    hold  all     u_combiner/g_cmac[1].u_cmac/term_real[0]_reg/D                    11.0608      11.0608   0.0000 ok
    hold  inputs  partial_in[183]_reg/D                                             14.4756      14.4756   0.0000 ok
    hold  outputs ps_out_data[60]                                                   30.5709      30.5709   0.0000 ok
    ports: 980 compared, 0 differ by more than 0.5 ps; largest difference within it 0.0010 ps at ps_out_data[168] (setup)
  ulc_top func SS
    setup all     u_ctrl/u_downdate/s1_a0[11]_reg/D                                 16.6144      16.6144   0.0000 ok
    setup inputs  u_ctrl/u_load_router/capture_data[122]_reg/D                      29.9683      29.9683   0.0000 ok
    setup outputs ld_ready                                                          95.4482      95.4482   0.0000 ok
    hold  all     g_lane[2].u_lane/entry[10]_reg/D                                  13.2389      13.2389   0.0000 ok
    hold  inputs  g_lane[2].u_lane/entry[10]_reg/D                                  13.2389      13.2389   0.0000 ok
    hold  outputs scan_out[19]                                                     103.8506     103.8506   0.0000 ok
    ports: 458 compared, 0 differ by more than 0.5 ps; largest difference within it 0.0005 ps at ring_out_valid (setup)
  ulc_top func FF
    setup all     u_ctrl/u_load_router/capture_data[122]_reg/D                     142.1540     142.1540   0.0000 ok
    setup inputs  u_ctrl/u_load_router/capture_data[122]_reg/D                     142.1540     142.1540   0.0000 ok
    setup outputs ld_ready                                                         234.0468     234.0468   0.0000 ok
    hold  all     u_ctrl/u_ring_node/ring_out_valid_reg/SI                           3.6714       3.6714   0.0000 ok
    hold  inputs  u_ctrl/u_ring_node/ring_out_valid_reg/SI                           3.6714       3.6714   0.0000 ok
    hold  outputs scan_out[19]                                                      49.2668      49.2668   0.0000 ok
    ports: 458 compared, 0 differ by more than 0.5 ps; largest difference within it 0.0005 ps at ring_in_data[0] (setup)
  ulc_top shift SS
    setup all     u_ctrl/u_core_rst_in_ring/meta_reg/D                             453.6216     453.6216   0.0000 ok
    setup inputs  u_ctrl/u_ring_reset_sync/rst_n_sync_reg/RESETN                   702.6238     702.6238   0.0000 ok
    setup outputs scan_out[7]                                                     4294.1250    4294.1255   0.0005 ok
    hold  all     g_lane[2].u_lane/entry[10]_reg/D                                  13.2389      13.2389   0.0000 ok
    hold  inputs  g_lane[2].u_lane/entry[10]_reg/D                                  13.2389      13.2389   0.0000 ok
    hold  outputs scan_out[19]                                                     103.8506     103.8506   0.0000 ok
    ports: 458 compared, 0 differ by more than 0.5 ps; largest difference within it 0.0010 ps at out_tdata[106] (setup)
  ulc_top shift FF
    setup all     u_ctrl/u_core_rst_in_ring/meta_reg/D                             582.3719     582.3719   0.0000 ok
    setup inputs  u_ctrl/u_ring_reset_sync/meta_reg/RESETN                         772.7752     772.7752   0.0000 ok
    setup outputs scan_out[7]                                                     4519.7109    4519.7109   0.0000 ok
    hold  all     u_ctrl/u_ring_node/ring_out_valid_reg/SI                           3.6714       3.6714   0.0000 ok
    hold  inputs  u_ctrl/u_ring_node/ring_out_valid_reg/SI                           3.6714       3.6714   0.0000 ok
    hold  outputs scan_out[19]                                                      49.2668      49.2668   0.0000 ok
    ports: 458 compared, 0 differ by more than 0.5 ps; largest difference within it 0.0005 ps at ring_in_data[0] (setup)

The slacks are r18a's and r19b's sign-off figures (partition setup +23.4 ps and hold +23.3/+11.1 ps at SS/FF,
top setup +16.6 ps and hold +3.7 ps at FF). The largest difference anywhere is 0.001 ps, from the four decimals
that the SDC is written with.

``make views-sdc-selftest`` moves one budget of the partition's functional SDC at SS by 1 ps, twice, and
expects the comparison to fail: the input on the worst input path, and an output away from every worst path,
which only the port slacks show::

    selftest worst_input: the -max delay of dd_valid moved by 1 ps
    setup inputs  u_update_gate/u_icg/ENA  28.8127  27.8128  0.9999 MISMATCH
    port dd_valid: setup slack 28.812786 in the original, 27.812752 here
    views: 1 of 6 worst paths and 1 port slacks differ by more than 0.5 ps
    selftest other_output: the -max delay of ld_credit moved by 1 ps
    port ld_credit: setup slack 101.014420 in the original, 100.014275 here
    views: 0 of 6 worst paths and 1 port slacks differ by more than 0.5 ps
    views selftest: PASS

The worst paths alone do not show the second change, since ``ld_credit``'s setup slack (101.0 ps) stays above
the worst output's (44.97 ps), and the comparison's first version looked at nothing else. In the shift mode the
port comparison first failed on the partition's ``scan_en`` and ``scan_mode``, which OpenSTA alone gives a slack
of 0 and OpenROAD none (``port scan_en: setup slack INF in the original, 0.000000 here``). Both are held by case
analysis and have no budget, so the comparison now counts ports held by case analysis as constants.

Files
-----

The run's ``MANIFEST`` gives each file with its size in bytes and its sha256 digest, the databases first. Every
view came from the database of its own level, the merged top from both, and the SPEF from its level's sign-off
run::

    ulc_part/6_final.odb (r18a)       127451189  650c0de322849d7b37ea92392c87a4ca34b8246d8f9a3dc88251b8d0d24ffbf8
    ulc_top/6_final.odb (r19b)        138022034  c3c037f07bcc860c64852477b68a7b39b51ce390ed735bcf22886178795b4420

    ulc_part/ulc_part.gds             104803372  cddf1ac08bef811ffba93e894b880b5f9b42c61f3a66a1beb11bb71e9c8fcbfe
    ulc_top/ulc_top.gds                98552476  f1525474b95203f1f9b3802957559b5ff7a3aaaf6af65f70fd9bb3d9e7418303
    ulc_top/ulc_top_merged.gds        203600308  c617e680e4bb241eeec4e8b97f64cf487f3cd0ca76ccc26fcb9be80a7604a928
    ulc_part/ulc_part.lef                155511  b2f1368718572501389762aed404c2b263c876935b964bd95a2dfdd117545230
    ulc_top/ulc_top.lef                   83188  8ebf14ab8b6615d0bd74f94a85c2152cd8fbfea44a52380ee92b3274ffbe3a3c
    ulc_part/ulc_part_SS.lib             728653  caf53f060d728b8976867df229e0536d2842c8ec2f642ebd71521c2d05956e6b
    ulc_part/ulc_part_TT.lib             727438  57876217252e8e9219125754b3e844b77cf99beeac980d78acfeb8014dc684f1
    ulc_part/ulc_part_FF.lib             726681  2bbeacfd91d0ca73965e42228c5a95a0b8284bfa3796858ae0390f43c538f7d0
    ulc_top/ulc_top_SS.lib               347749  888686c3459d03ab6041a07ffbc434073deb22f1a8ec7e53222eee6a831b0ebe
    ulc_top/ulc_top_TT.lib               347295  2301c8db3ed99ebe3b6661917d08c108e68ca41fdd781b4845849961d22eddac
    ulc_top/ulc_top_FF.lib               347027  5dcea7356aece349a9dc2e9c42b62706fa0cadf8e8d752c5bd9610782290eb81
    ulc_part/ulc_part.v                14566619  dba5154a1242e0e70c405fb259c2a467094d62d63e3c815cfc35326dc08f0f41
    ulc_top/ulc_top.v                  11999977  d3d40471464dc0d51df146ce7e08a818a995847b18e3008729c750ebf6e85cb4
    ulc_part/ulc_part_SS.spef         121662714  d83603434e9da07954529d48ae6080de80626f85e34009749ce220a879dfb3e4
    ulc_part/ulc_part_TT.spef         121662714  d83603434e9da07954529d48ae6080de80626f85e34009749ce220a879dfb3e4
    ulc_part/ulc_part_FF.spef         121662714  d83603434e9da07954529d48ae6080de80626f85e34009749ce220a879dfb3e4
    ulc_top/ulc_top_SS.spef           115883796  f524ffbfecc0068e05ec8a5187c77b264efe8b3a7c0a6a9c5b89c877da1e456b
    ulc_top/ulc_top_TT.spef           115883796  f524ffbfecc0068e05ec8a5187c77b264efe8b3a7c0a6a9c5b89c877da1e456b
    ulc_top/ulc_top_FF.spef           115883796  f524ffbfecc0068e05ec8a5187c77b264efe8b3a7c0a6a9c5b89c877da1e456b
    ulc_part/ulc_part_func_SS.sdc        295675  c08c42801ce6220d478bac45fcf6cb69f32678f9681c5143cac41c30147cbe8c
    ulc_part/ulc_part_func_TT.sdc        295678  a573a47c39b4c55e6d5dc65d5c14a8c889a2e51b1fe1779a5d1715e20db9281d
    ulc_part/ulc_part_func_FF.sdc        295707  b44696e38457c4cd4600695407def3db87d17424cb9c15ec8e071c37d7ac3f62
    ulc_part/ulc_part_shift_SS.sdc       296301  014d8b2f9667eb09d3f8e0359f61a4338927ec12ca2dd074fee685b12b9924ac
    ulc_part/ulc_part_shift_TT.sdc       296304  7df68d7c752217cb437f5e71c498ffa2ca4c38a0cba92fe630f840bd3ccfb124
    ulc_part/ulc_part_shift_FF.sdc       296333  fa9bf1bff292359248a2e8f69459c9c3a7b696febf6b6e0610d102322a699315
    ulc_top/ulc_top_func_SS.sdc          139642  a397c71ce2f5bf6c0e6f1f2e6f993098feb784996b64ca7200f55e85a13c1eab
    ulc_top/ulc_top_func_TT.sdc          139173  74263282fc7d77c4ebcd0a902efc8fc17e2a5c1231e81b6781325625a55420d9
    ulc_top/ulc_top_func_FF.sdc          139167  90a37c8d9820dadb148be9a2a26c61abc984f6a4d39d3f3b719a1d1b2bde9c0e
    ulc_top/ulc_top_shift_SS.sdc         138119  7abab13d48a05f82a141b2b502b63500ef376d749671b3d45e1103f76ae74bbb
    ulc_top/ulc_top_shift_TT.sdc         138121  9e427783118e7c8e302198cd27d0bc1ec223680833fd995d949de0341d55c712
    ulc_top/ulc_top_shift_FF.sdc         138115  5761a5b8ce83ddf29aa1619251f1ffb6e99574cf910429e0113054274fcf1944

The GDS files carry the time at which they were streamed, so their digests change at every build while their
sizes do not. The partition's and the merged top's sizes equal those of the final stages' own
``6_final.gds``. Every other file came out with the same digest in two builds. The SDC files name the database
and SPEF that they were written from in their first line, so their digests also follow those paths.

Times
-----

These times are r14's build (run r19's was not timed). One session a step, one thread a session, two sessions at
a time (``make -j2``), beside other layout runs on the machine. The whole ``make -j2 views`` from an empty ``build/views/`` took 18.7 minutes with the comparison of
the worst paths alone. With the port slacks the sixteen comparison sessions took 598 s, about a minute more.

.. list-table::
   :header-rows: 1

   * - Step
     - Sessions
     - Each (s)
     - Sum (s)
   * - DEF, netlist and the top's LEF
     - 2
     - 4 and 11
     - 15
   * - GDS: partition, top, merged top
     - 3
     - 8, 8 and 19
     - 35
   * - SPEF copies, each after its netlist comparison
     - 6
     - under 1
     - 3
   * - Partition Liberty and LEF
     - 3
     - 68 to 73
     - 211
   * - Top Liberty
     - 3
     - 58 to 59
     - 175
   * - Plain SDC, partition and top
     - 12
     - 45 to 68
     - 683
   * - Comparison: the original in OpenROAD, the plain SDC in OpenSTA
     - 16
     - 51 to 81 before the port slacks
     - 598 with two at a time
   * - ``make views-sdc-selftest`` (two cases)
     - 2
     - about 60
     - 123

Left open
---------

- The views are those of the runs of record r18a and r19b. The release run builds them again from its own
  databases and sign-off runs, and its record gives their digests.
- The Liberty files model the functional mode only, since they are written from the functional constraints.
- No tool read the top's LEF and Liberty back, and the top's timing model was not compared with flat timing
  across both levels. The partition's Liberty and LEF are the abstract that the top and its sign-off run used.
- The comparison covers the worst paths and each port's worst slack at SS and FF. The TT files were written the
  same way and not compared.

Run r25
-------

``make views`` built every view again from the final databases of r25a and r25t (commit 8523ee8), with the
SPEF of r25a's whole sign-off run and of r25t's run in ``build/signoff/ulc_top``, read once its parasitics
check had passed and while its other checks still ran (make's ``-o`` on both levels' final files, so that no
stage was rebuilt; one thread a session, ``make -j2``). The digests are in ``build/views/MANIFEST``. All eight
sessions of the comparison passed::

  ulc_part func SS
    check group   endpoint                                                         original      handoff difference
    setup all     u_downdate/g_buffer[0].u_gate/u_icg/ENA                           31.2097      31.2097   0.0000 ok
    setup inputs  sample_valid_reg/D                                                39.6295      39.6295   0.0000 ok
    setup outputs rb_rdata[102]                                                     64.7033      64.7031   0.0002 ok
    hold  all     partial_in[48]_reg/D                                              32.7650      32.7651   0.0001 ok
    hold  inputs  partial_in[48]_reg/D                                              32.7650      32.7651   0.0001 ok
    hold  outputs ps_out_data[60]                                                   76.3938      76.3938   0.0000 ok
    ports: 980 compared, 0 differ by more than 0.5 ps; largest difference within it 0.0002 ps at dd_done (setup)
  ulc_part func FF
    check group   endpoint                                                         original      handoff difference
    setup all     sample_valid_reg/D                                               191.6022     191.6021   0.0001 ok
    setup inputs  sample_valid_reg/D                                               191.6022     191.6021   0.0001 ok
    setup outputs rb_rdata[122]                                                    199.4815     199.4815   0.0000 ok
    hold  all     u_arbiter/sram_wdata[49]_reg/D                                     7.3475       7.3475   0.0000 ok
    hold  inputs  partial_in[48]_reg/D                                              15.8146      15.8146   0.0000 ok
    hold  outputs ps_out_data[71]                                                   33.7916      33.7916   0.0000 ok
    ports: 980 compared, 0 differ by more than 0.5 ps; largest difference within it 0.0001 ps at dd_a[105] (setup)
  ulc_part shift SS
    check group   endpoint                                                         original      handoff difference
    setup all     partial_in[127]_reg/D                                           3621.4214    3621.4219   0.0005 ok
    setup inputs  partial_in[127]_reg/D                                           3621.4214    3621.4219   0.0005 ok
    setup outputs rb_rdata[102]                                                   3703.0232    3703.0237   0.0005 ok
    hold  all     partial_in[48]_reg/D                                              32.7650      32.7651   0.0001 ok
    hold  inputs  partial_in[48]_reg/D                                              32.7650      32.7651   0.0001 ok
    hold  outputs ps_out_data[60]                                                   76.3938      76.3938   0.0000 ok
    ports: 980 compared, 0 differ by more than 0.5 ps; largest difference within it 0.0010 ps at ps_out_data[141] (setup)
  ulc_part shift FF
    check group   endpoint                                                         original      handoff difference
    setup all     partial_in[127]_reg/D                                           3768.6699    3768.6702   0.0003 ok
    setup inputs  partial_in[127]_reg/D                                           3768.6699    3768.6702   0.0003 ok
    setup outputs rb_rdata[122]                                                   3837.8018    3837.8018   0.0000 ok
    hold  all     u_arbiter/sram_wdata[49]_reg/D                                     7.3475       7.3475   0.0000 ok
    hold  inputs  partial_in[48]_reg/D                                              15.8146      15.8146   0.0000 ok
    hold  outputs ps_out_data[71]                                                   33.7916      33.7916   0.0000 ok
    ports: 980 compared, 0 differ by more than 0.5 ps; largest difference within it 0.0005 ps at dd_read_idle (setup)
  ulc_top func SS
    check group   endpoint                                                         original      handoff difference
    setup all     u_detector/dead[25]_reg/D                                         10.6524      10.6524   0.0000 ok
    setup inputs  u_ctrl/u_load_router/capture_data[43]_reg/D                       17.3686      17.3686   0.0000 ok
    setup outputs ld_ready                                                         103.5453     103.5453   0.0000 ok
    hold  all     u_ctrl/u_gram_high/rdata[48]_reg/SI                               15.5138      15.5138   0.0000 ok
    hold  inputs  u_ctrl/ring_reset_pipe[0]_reg/SI                                  39.9125      39.9125   0.0000 ok
    hold  outputs scan_out[17]                                                      86.4370      86.4370   0.0000 ok
    ports: 458 compared, 0 differ by more than 0.5 ps; largest difference within it 0.0000 ps at ring_in_data[1] (hold)
  ulc_top func FF
    check group   endpoint                                                         original      handoff difference
    setup all     u_ctrl/u_load_router/capture_data[43]_reg/D                      134.0488     134.0488   0.0000 ok
    setup inputs  u_ctrl/u_load_router/capture_data[43]_reg/D                      134.0488     134.0488   0.0000 ok
    setup outputs ld_ready                                                         245.3694     245.3693   0.0001 ok
    hold  all     u_ctrl/u_fault_ctrl/requeue[19]_reg/SI                             0.9384       0.9384   0.0000 ok
    hold  inputs  u_ctrl/ring_reset_pipe[0]_reg/SI                                   5.2775       5.2775   0.0000 ok
    hold  outputs scan_out[17]                                                      43.9117      43.9117   0.0000 ok
    ports: 458 compared, 0 differ by more than 0.5 ps; largest difference within it 0.0001 ps at fault_done (setup)
  ulc_top shift SS
    check group   endpoint                                                         original      handoff difference
    setup all     u_ctrl/u_core_rst_in_ring/meta_reg/D                             505.3519     505.3519   0.0000 ok
    setup inputs  u_reset/u_sync/rst_n_sync_reg/RESETN                             643.1695     643.1695   0.0000 ok
    setup outputs scan_out[14]                                                    4249.5771    4249.5767   0.0004 ok
    hold  all     u_ctrl/u_gram_high/rdata[48]_reg/SI                               15.5138      15.5138   0.0000 ok
    hold  inputs  u_ctrl/ring_reset_pipe[0]_reg/SI                                  39.9125      39.9125   0.0000 ok
    hold  outputs scan_out[17]                                                      86.4370      86.4370   0.0000 ok
    ports: 458 compared, 0 differ by more than 0.5 ps; largest difference within it 0.0010 ps at out_tdata[103] (setup)
  ulc_top shift FF
    check group   endpoint                                                         original      handoff difference
    setup all     u_ctrl/u_core_rst_in_ring/meta_reg/D                             596.3656     596.3656   0.0000 ok
    setup inputs  u_reset/u_sync/rst_n_sync_reg/RESETN                             731.5936     731.5936   0.0000 ok
    setup outputs scan_out[14]                                                    4491.1113    4491.1118   0.0005 ok
    hold  all     u_ctrl/u_fault_ctrl/requeue[19]_reg/SI                             0.9384       0.9384   0.0000 ok
    hold  inputs  u_ctrl/ring_reset_pipe[0]_reg/SI                                   5.2775       5.2775   0.0000 ok
    hold  outputs scan_out[17]                                                      43.9117      43.9117   0.0000 ok
    ports: 458 compared, 0 differ by more than 0.5 ps; largest difference within it 0.0010 ps at out_tdata[59] (setup)
