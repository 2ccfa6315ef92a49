Power
=====

Release 1.2
-----------


The power of the block is measured by the sign-off power check on the routed
netlist of release 1.2, which is the layout of run closure-4. The check
runs the workload of the testbench on that netlist without cell delays,
annotates the activity of every pin and computes the power of every
instance in mode ``full`` at the typical corner (``typ_1p20V_25C``, 1.2 V
and 25 C), with the parasitics extracted for that corner. Standard cells come from the IHP
SG13G2 library ``sg13g2_stdcell_typ_1p20V_25C``, and the ten SRAMs from the
typical Liberty of the IHP ``RM_IHPSG13`` macros. Glitches are not counted,
because the activity comes from a run without delays.

The workload has three parts that matter here. The busy window runs from
the end of pixel 7 to the end of pixel 31, which is six tiles (24
interferograms) in steady state at full rate. The idle window follows once
the first eight tiles have drained, and lasts 25 us with every clock running
and no traffic. The rest of the workload wakes the block for two tiles and
then runs four tiles under twenty rate switches.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 44 22 18

   * - Run
     - Command
     - Window (ns)
     - Commit
   * - closure-4
     - ``make signoff`` on a clean clone of 7964682
     - whole workload, 0 to 1,309,436
     - 7964682
   * - power-busy-1
     - ``signoff run signoff/ifp_power_busy.toml --only power -j 2``
     - 205,316 to 678,696
     - 2ce78b9
   * - power-idle-1
     - ``signoff run signoff/ifp_power_idle.toml --only power -j 2``
     - 678,776 to 703,776
     - 2ce78b9
   * - power-whole-1
     - ``signoff run signoff/ifp.toml --only power -j 2``
     - whole workload
     - 2ce78b9

The per-instance file of the whole workload is that of the release 1.2
sign-off in clone A (``make signoff`` on commit 6c5eb74, the closure-4
layout), which gives the same 31.467 mW as closure-4. The window
configurations include the released one and add only ``[power] from_ns`` and
``to_ns``, given as the figures that the testbench prints, so every other
setting is that of release 1.2. The three runs of commit 2ce78b9 read a copy
of the release 1.2 build (routed DEF, GDS and netlist, synthesized netlist
and views) and each took between 5.6 and 6.4 minutes on two cores.
power-whole-1 repeats the whole workload and gives 31.467 mW again, with an
``instances.tsv`` identical to that of clone A byte for byte.

Sign-off figures
~~~~~~~~~~~~~~~~

.. list-table:: Power check figures (mW)
   :header-rows: 1

   * - Figure
     - Whole workload (closure-4)
     - Busy (power-busy-1)
     - Idle (power-idle-1)
   * - Total
     - 31.467
     - 37.758
     - 2.849
   * - Internal
     - 23.066
     - 28.053
     - 1.828
   * - Switching
     - 8.390
     - 9.693
     - 1.010
   * - Leakage
     - 0.011
     - 0.011
     - 0.011
   * - Clock
     - 6.045
     - 6.869
     - 2.142
   * - Sequential
     - 11.165
     - 13.090
     - 0.699
   * - Combinational
     - 4.922
     - 5.701
     - 0.006
   * - Macro
     - 9.334
     - 12.097
     - 0.003
   * - Window (ns)
     - 1,309,436
     - 473,380
     - 25,000
   * - Energy (nJ)
     - 41,204
     - 17,874
     - 71.2

Without the macros, the idle window takes 2.846 mW against 25.660 mW in the
busy window, which is 11.09% of full load. The power-ratio check gave 11.13%
on the same layout in release 1.2 clone A, from its own simulation of the
same windows.

How the power is split
~~~~~~~~~~~~~~~~~~~~~~

``scripts/power_breakdown.py`` reads the ``power/instances.tsv`` of one or
more sign-off runs, the routed netlist and the clocks of the SDC files, and
prints the tables below. The tables of this page were made at commit
ff3b11f with::

   python3 scripts/power_breakdown.py \
     --netlist build/flow/results/ihp-sg13g2/ifp/base/6_final.v \
     --power closure-4=CLOSURE4/power/instances.tsv --report closure-4=CLOSURE4/report.json \
     --power power-busy-1=BUSY/power/instances.tsv --report power-busy-1=BUSY/report.json \
     --power power-idle-1=IDLE/power/instances.tsv --report power-idle-1=IDLE/report.json \
     --sdc constraints/ifp_clocks.sdc constraints/ifp_full.sdc constraints/ifp_shift.sdc \
     --saif build/checks/power_ratio/busy.saif

where each folder is the ``--out`` folder of the run. It takes 14 seconds.

A cell with a hierarchical name belongs to its top-level unit. Of the 42,295
netlist instances, 33,270 outside the clock network and the spare cells have
flat names (``_12345_``, ``rebuffer*``, ``hold*``, ``fanout*`` and the like).
We give each of them the unit of its nearest named loads, walking forward
through flat cells, and where those loads belong to several units the unit
with the most load pins wins. The 208 flat cells that reach no named cell
(output buffers, port repeaters, and hold and repair buffers in front of
output ports) take the unit of their nearest drivers the same way.
The spare cells (714) and the fill and antenna cells of the layout, which
the netlist does not hold, are counted apart.

The clock network is traced from the clocks that the SDC files define
(``clk_ref`` and ``clk_fab`` at their ports, ``clk_half`` at
``u_clocks.u_half_buf``, ``clk_core`` at ``u_clocks.u_combine``, ``clk_scan``
at its port), through buffers, inverters, clock gates and the test muxes, to
4,766 sinks. Its 1,052 cells form the clock network whatever their names.
The cells that make a derived clock (the divider register and its buffer for
``clk_half``, the two source gates of the glitch-free mux, its inverters and
its combining gate for ``clk_core``) count with that clock. A sink is counted
at its whole instance power, data switching included, and a two-port SRAM's
power is split evenly between its two clock pins.

The script exits with an error, and prints no table, on a missing file or
column, a line that does not parse, a row whose parts do not add up to its
total, a netlist instance without power, an instance that it cannot
attribute, a clock gate without a ``GATE`` record in the SAIF, or totals that
differ from the file or the report by more than 0.1%. It was seen to fail on
each of these inputs:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Message
   * - ``instances.tsv`` cut at 5 MB
     - ``truncated.tsv:97128: 3 fields, the header has 6``
   * - ``instances.tsv`` cut after 100,000 rows
     - ``whole: 30274 netlist instances have no power, such as _42483_``
   * - ``instances.tsv`` without ``leakage_w``
     - ``no column leakage_w``
   * - a missing ``instances.tsv``
     - ``missing.tsv: No such file or directory``
   * - the file of the whole workload with the report of the busy window
     - ``whole: the file adds up to 31.4671 mW, the report gives 37.7575 mW``
   * - a netlist with one more buffer on two floating nets
     - ``1 instances reach no named cell, such as _99999_``
   * - the busy SAIF without the record of ``u_cg_fft``
     - ``no GATE record for u_cg_fft.u_cell``
   * - the busy SAIF cut at 3 MB
     - ``truncated.saif: not a SAIF file``

The groups of the script are its own, so they differ slightly from the
clock, sequential and combinational figures of the power check (the clock
network is 6.058 mW here against 6.045 mW there). The totals agree.

.. list-table:: Power by cell group (mW)
   :header-rows: 1

   * - Group
     - closure-4
     - power-busy-1
     - power-idle-1
   * - Clock network
     - 6.058
     - 6.882
     - 2.154
   * - Registers and latches
     - 11.052
     - 12.959
     - 0.683
   * - Combinational cells
     - 4.921
     - 5.699
     - 0.005
   * - SRAM macros
     - 9.334
     - 12.097
     - 0.003
   * - Spare cells
     - 0.102
     - 0.120
     - 0.004
   * - Fill and antenna cells
     - 0.000
     - 0.000
     - 0.000
   * - Total
     - 31.467
     - 37.758
     - 2.849
   * - Sign-off report
     - 31.467
     - 37.758
     - 2.849

By unit
~~~~~~~

Registers include latches. Each SRAM wrapper (``u_fft0`` and the others) is
a unit of its own, with its read register and its macro.

.. list-table:: Power by unit (mW), detail from closure-4
   :header-rows: 1

   * - Unit
     - Registers
     - Combinational
     - Macros
     - Total (closure-4)
     - Flat cells in the total
     - Share (%)
     - Total (power-busy-1)
     - Total (power-idle-1)
   * - ``u_fft``
     - 3.770
     - 3.115
     - 0.000
     - 6.885
     - 3.115
     - 21.9
     - 8.033
     - 0.001
   * - ``u_resampler``
     - 2.508
     - 0.697
     - 0.000
     - 3.205
     - 0.700
     - 10.2
     - 3.739
     - 0.006
   * - ``u_tw``
     - 0.201
     - 0.021
     - 2.248
     - 2.470
     - 0.021
     - 7.9
     - 3.202
     - 0.005
   * - ``u_fft0``
     - 0.194
     - 0.078
     - 1.684
     - 1.955
     - 0.078
     - 6.2
     - 2.463
     - 0.005
   * - ``u_fft2``
     - 0.192
     - 0.080
     - 1.649
     - 1.921
     - 0.080
     - 6.1
     - 2.516
     - 0.005
   * - ``u_fft1``
     - 0.135
     - 0.066
     - 1.685
     - 1.886
     - 0.066
     - 6.0
     - 2.381
     - 0.005
   * - ``u_fft3``
     - 0.137
     - 0.061
     - 1.651
     - 1.849
     - 0.061
     - 5.9
     - 2.432
     - 0.005
   * - ``u_ingest``
     - 1.716
     - 0.088
     - 0.000
     - 1.804
     - 0.088
     - 5.7
     - 2.276
     - 0.001
   * - ``u_nonlin``
     - 0.670
     - 0.203
     - 0.000
     - 0.873
     - 0.203
     - 2.8
     - 1.013
     - 0.001
   * - ``u_spectral``
     - 0.475
     - 0.343
     - 0.000
     - 0.819
     - 0.343
     - 2.6
     - 0.961
     - 0.001
   * - ``u_stream_in``
     - 0.280
     - 0.048
     - 0.000
     - 0.328
     - 0.048
     - 1.0
     - 0.325
     - 0.087
   * - ``u_ct0``
     - 0.046
     - 0.016
     - 0.136
     - 0.199
     - 0.016
     - 0.6
     - 0.201
     - 0.006
   * - ``u_ct1``
     - 0.047
     - 0.018
     - 0.131
     - 0.196
     - 0.018
     - 0.6
     - 0.245
     - 0.006
   * - ``u_ahb``
     - 0.183
     - 0.013
     - 0.000
     - 0.196
     - 0.013
     - 0.6
     - 0.198
     - 0.186
   * - ``u_stream_out``
     - 0.138
     - 0.025
     - 0.000
     - 0.163
     - 0.025
     - 0.5
     - 0.181
     - 0.048
   * - ``u_clocks``
     - 0.100
     - 0.001
     - 0.000
     - 0.100
     - 0.000
     - 0.3
     - 0.099
     - 0.099
   * - ``u_cal1``
     - 0.021
     - 0.018
     - 0.050
     - 0.090
     - 0.018
     - 0.3
     - 0.099
     - 0.006
   * - ``u_pos``
     - 0.033
     - 0.007
     - 0.050
     - 0.090
     - 0.007
     - 0.3
     - 0.103
     - 0.006
   * - ``u_cal0``
     - 0.020
     - 0.018
     - 0.050
     - 0.088
     - 0.018
     - 0.3
     - 0.090
     - 0.006
   * - ``u_resets``
     - 0.064
     - 0.000
     - 0.000
     - 0.064
     - 0.000
     - 0.2
     - 0.065
     - 0.065
   * - ``u_twiddle``
     - 0.040
     - 0.001
     - 0.000
     - 0.041
     - 0.001
     - 0.1
     - 0.043
     - 0.041
   * - ``u_core_sync``
     - 0.033
     - 0.000
     - 0.000
     - 0.033
     - 0.000
     - 0.1
     - 0.035
     - 0.036
   * - ``u_gating``
     - 0.026
     - 0.002
     - 0.000
     - 0.028
     - 0.002
     - 0.1
     - 0.031
     - 0.031
   * - ``u_sets``
     - 0.024
     - 0.000
     - 0.000
     - 0.024
     - 0.000
     - 0.1
     - 0.026
     - 0.031
   * - Other units (``u_cg_fft``, ``u_cg_ingest``, ``u_cg_nonlin``, ``u_cg_resampler``, ``u_cg_spectral``, ``u_cg_stream_out``)
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
     - 0.000
     - 0.000
   * - Clock network
     - 
     - 
     - 
     - 6.058
     - 
     - 19.3
     - 6.882
     - 2.154
   * - Spare cells
     - 
     - 
     - 
     - 0.102
     - 
     - 0.3
     - 0.120
     - 0.004
   * - Fill and antenna cells
     - 
     - 
     - 
     - 0.000
     - 
     - 0.0
     - 0.000
     - 0.000
   * - Total
     - 11.052
     - 4.921
     - 9.334
     - 31.467
     - 4.924
     - 100.0
     - 37.758
     - 2.849

By macro
~~~~~~~~

.. list-table:: Power by SRAM macro (mW)
   :header-rows: 1

   * - Instance
     - Cell
     - closure-4
     - power-busy-1
     - power-idle-1
   * - ``u_cal0.u_macro``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 0.050
     - 0.048
     - 0.000
   * - ``u_cal1.u_macro``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 0.050
     - 0.056
     - 0.000
   * - ``u_ct0.u_macro``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 0.136
     - 0.133
     - 0.000
   * - ``u_ct1.u_macro``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 0.131
     - 0.171
     - 0.000
   * - ``u_fft0.u_macro``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 1.684
     - 2.144
     - 0.000
   * - ``u_fft1.u_macro``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 1.685
     - 2.146
     - 0.000
   * - ``u_fft2.u_macro``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 1.649
     - 2.198
     - 0.000
   * - ``u_fft3.u_macro``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 1.651
     - 2.200
     - 0.000
   * - ``u_pos.u_macro``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 0.050
     - 0.059
     - 0.000
   * - ``u_tw.u_macro``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 2.248
     - 2.943
     - 0.000
   * - Total
     - 
     - 9.334
     - 12.097
     - 0.003

Clock network
~~~~~~~~~~~~~

The table splits each domain into its ungated part, from the root to the
clock gates and the ungated sinks, and the part behind clock gates. The
gates themselves stand in the ungated part.

.. list-table:: Clock power by domain (mW, closure-4); sinks are flip-flops, latches and SRAM clock pins at their whole instance power
   :header-rows: 1

   * - Domain
     - Buffers and inverters
     - Clock gates and clock unit
     - Sinks
     - Network
     - With sinks
   * - ``clk_core``
     - 1.129
     - 0.124
     - 0.216
     - 1.254
     - 1.470
   * - ``clk_core`` behind clock gates
     - 3.895
     - 0.003
     - 19.686
     - 3.898
     - 23.585
   * - ``clk_fab``
     - 0.800
     - 0.038
     - 0.307
     - 0.838
     - 1.144
   * - ``clk_fab`` behind clock gates
     - 0.026
     - 0.000
     - 0.163
     - 0.026
     - 0.189
   * - ``clk_ref``
     - 0.030
     - 0.000
     - 0.109
     - 0.030
     - 0.138
   * - ``clk_half``
     - 0.000
     - 0.014
     - 0.006
     - 0.014
     - 0.020
   * - ``clk_scan``
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Total
     - 5.879
     - 0.179
     - 20.488
     - 6.058
     - 26.546

In the idle window (power-idle-1) every clock gate is closed, and the
network takes 2.154 mW of the 2.849 mW total. The ungated trees of
``clk_core`` (1.194 mW) and ``clk_fab`` (0.800 mW) make almost all of it,
at the same power as in the busy window. The sinks take 0.690 mW, and all
but 0.006 mW of that is in the ungated ones.

Clock gating
~~~~~~~~~~~~

Registers include the 42 spare flops and the eight scan lockup latches.

.. list-table:: Registers and SRAM clock pins behind a clock gate
   :header-rows: 1

   * - Domain
     - Registers
     - Behind a gate
     - Share (%)
     - SRAM clock pins
     - Behind a gate
   * - ``clk_core``
     - 3920
     - 3872
     - 98.8
     - 15
     - 15
   * - ``clk_fab``
     - 813
     - 739
     - 90.9
     - 0
     - 0
   * - ``clk_ref``
     - 16
     - 0
     - 0.0
     - 0
     - 0
   * - ``clk_half``
     - 2
     - 0
     - 0.0
     - 0
     - 0
   * - ``clk_scan``
     - 0
     - 0
     - 0.0
     - 0
     - 0

The enable rate is the time for which a gate's ``GATE`` pin is high over the
busy window, from the pin-level SAIF of ``make power-ratio`` in release 1.2
clone A (a zero-delay run of the routed netlist in the simulator). For every
gate it agrees within 0.002 percentage points with the activity of
power-busy-1. The rate of a group is the mean over its gates. The counts are of
the sinks directly behind a gate, so a parent gate does not count those of
its nested gates. Power behind a gate is that of its tree and sinks in the
whole workload. In the idle window every enable rate is 0.

.. list-table:: Clock gates: sinks directly behind each group, enable rate (time GATE is high) over the SAIF window, and power (closure-4)
   :header-rows: 1

   * - Gate group
     - Domain
     - Parent gate
     - Gates
     - Registers
     - SRAM clock pins
     - Nested gates
     - Enable rate (%)
     - Gates (mW)
     - Behind (mW)
   * - ``u_ahb.u_band_gate``
     - clk_fab
     - 
     - 1
     - 18
     - 0
     - 0
     - 0.0
     - 0.002
     - 0.000
   * - ``u_ahb.u_drop_gate``
     - clk_fab
     - 
     - 1
     - 16
     - 0
     - 0
     - 0.0
     - 0.002
     - 0.000
   * - ``u_ahb.u_held_gate``
     - clk_fab
     - 
     - 1
     - 11
     - 0
     - 0
     - 0.0
     - 0.002
     - 0.000
   * - ``u_ahb.u_k0_gate``
     - clk_fab
     - 
     - 1
     - 18
     - 0
     - 0
     - 0.0
     - 0.002
     - 0.000
   * - ``u_ahb.u_read_gate``
     - clk_fab
     - 
     - 1
     - 33
     - 0
     - 0
     - 0.0
     - 0.002
     - 0.001
   * - ``u_ahb.u_tile_gate``
     - clk_fab
     - 
     - 1
     - 16
     - 0
     - 0
     - 0.0
     - 0.002
     - 0.000
   * - ``u_ahb.u_tw_address_gate``
     - clk_fab
     - 
     - 1
     - 9
     - 0
     - 0
     - 0.0
     - 0.002
     - 0.000
   * - ``u_ahb.u_tw_data_gate``
     - clk_fab
     - 
     - 1
     - 33
     - 0
     - 0
     - 0.0
     - 0.002
     - 0.001
   * - ``u_cal0.u_gate``
     - clk_core
     - 
     - 1
     - 0
     - 1
     - 0
     - 4.5
     - 0.002
     - 0.050
   * - ``u_cal0.u_read.u_gate``
     - clk_core
     - 
     - 1
     - 65
     - 0
     - 0
     - 2.7
     - 0.002
     - 0.019
   * - ``u_cal1.u_gate``
     - clk_core
     - 
     - 1
     - 0
     - 1
     - 0
     - 5.4
     - 0.002
     - 0.050
   * - ``u_cal1.u_read.u_gate``
     - clk_core
     - 
     - 1
     - 65
     - 0
     - 0
     - 2.7
     - 0.002
     - 0.019
   * - ``u_cg_fft``
     - clk_core
     - 
     - 1
     - 622
     - 0
     - 0
     - 100.0
     - 0.005
     - 4.892
   * - ``u_cg_ingest``
     - clk_core
     - 
     - 1
     - 708
     - 0
     - 0
     - 69.3
     - 0.004
     - 2.537
   * - ``u_cg_nonlin``
     - clk_core
     - 
     - 1
     - 178
     - 0
     - 0
     - 92.4
     - 0.004
     - 1.076
   * - ``u_cg_resampler``
     - clk_core
     - 
     - 1
     - 698
     - 0
     - 0
     - 92.7
     - 0.004
     - 3.724
   * - ``u_cg_spectral``
     - clk_core
     - 
     - 1
     - 732
     - 0
     - 0
     - 11.8
     - 0.002
     - 0.626
   * - ``u_cg_stream_out``
     - clk_core
     - 
     - 1
     - 8
     - 0
     - 9
     - 11.0
     - 0.002
     - 0.015
   * - ``u_core_sync.u_k0_gate``
     - clk_core
     - 
     - 1
     - 19
     - 0
     - 0
     - 0.0
     - 0.002
     - 0.000
   * - ``u_ct0.u_gate``
     - clk_core
     - 
     - 1
     - 0
     - 1
     - 0
     - 11.7
     - 0.002
     - 0.136
   * - ``u_ct0.u_read.u_gate``
     - clk_core
     - 
     - 1
     - 64
     - 0
     - 0
     - 9.9
     - 0.002
     - 0.055
   * - ``u_ct1.u_gate``
     - clk_core
     - 
     - 1
     - 0
     - 1
     - 0
     - 13.5
     - 0.002
     - 0.131
   * - ``u_ct1.u_read.u_gate``
     - clk_core
     - 
     - 1
     - 67
     - 0
     - 0
     - 10.8
     - 0.002
     - 0.058
   * - ``u_fft0.g_read_a.u_read.u_gate``
     - clk_core
     - 
     - 1
     - 32
     - 0
     - 0
     - 53.6
     - 0.004
     - 0.214
   * - ``u_fft0.u_gate_a``
     - clk_core
     - 
     - 1
     - 0
     - 1
     - 0
     - 53.6
     - 0.003
     - 0.842
   * - ``u_fft0.u_gate_b``
     - clk_core
     - 
     - 1
     - 0
     - 1
     - 0
     - 53.2
     - 0.003
     - 0.842
   * - ``u_fft1.g_read_a.u_read.u_gate``
     - clk_core
     - 
     - 1
     - 32
     - 0
     - 0
     - 53.6
     - 0.004
     - 0.160
   * - ``u_fft1.u_gate_a``
     - clk_core
     - 
     - 1
     - 0
     - 1
     - 0
     - 53.6
     - 0.003
     - 0.843
   * - ``u_fft1.u_gate_b``
     - clk_core
     - 
     - 1
     - 0
     - 1
     - 0
     - 53.2
     - 0.003
     - 0.843
   * - ``u_fft2.g_read_a.u_read.u_gate``
     - clk_core
     - 
     - 1
     - 32
     - 0
     - 0
     - 54.1
     - 0.004
     - 0.213
   * - ``u_fft2.u_gate_a``
     - clk_core
     - 
     - 1
     - 0
     - 1
     - 0
     - 54.1
     - 0.003
     - 0.825
   * - ``u_fft2.u_gate_b``
     - clk_core
     - 
     - 1
     - 0
     - 1
     - 0
     - 54.1
     - 0.003
     - 0.825
   * - ``u_fft3.g_read_a.u_read.u_gate``
     - clk_core
     - 
     - 1
     - 32
     - 0
     - 0
     - 54.1
     - 0.004
     - 0.160
   * - ``u_fft3.u_gate_a``
     - clk_core
     - 
     - 1
     - 0
     - 1
     - 0
     - 54.1
     - 0.003
     - 0.826
   * - ``u_fft3.u_gate_b``
     - clk_core
     - 
     - 1
     - 0
     - 1
     - 0
     - 54.1
     - 0.003
     - 0.826
   * - ``u_pos.g_read_b.u_read.u_gate``
     - clk_core
     - 
     - 1
     - 29
     - 0
     - 0
     - 10.3
     - 0.003
     - 0.032
   * - ``u_pos.u_gate_a``
     - clk_core
     - 
     - 1
     - 0
     - 1
     - 0
     - 2.3
     - 0.002
     - 0.025
   * - ``u_pos.u_gate_b``
     - clk_core
     - 
     - 1
     - 0
     - 1
     - 0
     - 10.3
     - 0.003
     - 0.025
   * - ``u_stream_in.u_fifo.g_word[*].u_gate``
     - clk_fab
     - 
     - 8
     - 528
     - 0
     - 0
     - 1.5
     - 0.013
     - 0.153
   * - ``u_stream_in.u_fifo.u_rd_pointer_gate``
     - clk_core
     - 
     - 1
     - 8
     - 0
     - 0
     - 10.1
     - 0.002
     - 0.008
   * - ``u_stream_in.u_fifo.u_wr_pointer_gate``
     - clk_fab
     - 
     - 1
     - 8
     - 0
     - 0
     - 12.2
     - 0.002
     - 0.008
   * - ``u_stream_in.u_output_gate``
     - clk_core
     - 
     - 1
     - 66
     - 0
     - 0
     - 10.1
     - 0.002
     - 0.080
   * - ``u_stream_out.u_fifo.g_word[*].u_gate``
     - clk_core
     - ``u_cg_stream_out``
     - 8
     - 329
     - 0
     - 0
     - 0.7
     - 0.002
     - 0.067
   * - ``u_stream_out.u_fifo.u_rd_pointer_gate``
     - clk_fab
     - 
     - 1
     - 8
     - 0
     - 0
     - 6.5
     - 0.002
     - 0.004
   * - ``u_stream_out.u_fifo.u_wr_pointer_gate``
     - clk_core
     - ``u_cg_stream_out``
     - 1
     - 9
     - 0
     - 0
     - 5.4
     - 0.001
     - 0.004
   * - ``u_stream_out.u_output_gate``
     - clk_fab
     - 
     - 1
     - 41
     - 0
     - 0
     - 6.5
     - 0.002
     - 0.022
   * - ``u_tw.u_gate``
     - clk_core
     - 
     - 1
     - 0
     - 1
     - 0
     - 96.9
     - 0.004
     - 2.248
   * - ``u_tw.u_read.u_gate``
     - clk_core
     - 
     - 1
     - 35
     - 0
     - 0
     - 96.9
     - 0.005
     - 0.286
   * - ``u_twiddle.u_request_gate``
     - clk_core
     - 
     - 1
     - 42
     - 0
     - 0
     - 0.0
     - 0.002
     - 0.001

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Over the whole workload (closure-4), largest first:

#. The four FFT SRAM banks (``u_fft0`` to ``u_fft3``) take 7.611 mW
   (24.2%), 6.669 mW of it in the macros.
#. The FFT (``u_fft``) takes 6.885 mW (21.9%), 3.770 mW in registers and
   3.115 mW in combinational cells.
#. The clock network takes 6.058 mW (19.3%). The trees behind the clock
   gates take 3.921 mW, the ungated root of ``clk_core`` 1.254 mW and that of
   ``clk_fab`` 0.838 mW.
#. The resampler takes 3.205 mW (10.2%), 2.508 mW of it in registers.
#. The twiddle SRAM (``u_tw``) takes 2.470 mW (7.9%), 2.248 mW of it in the
   macro, whose gate is open for 96.9% of the busy window.
#. Ingest takes 1.804 mW (5.7%), 1.716 mW of it in registers.
#. The nonlinearity unit and the spectral stage take 0.873 mW (2.8%) and
   0.819 mW (2.6%).
#. All the rest together takes 1.742 mW (5.5%).

In the idle window the ungated clock trees of ``clk_core`` and ``clk_fab``
take 1.994 mW of the 2.849 mW, and the ungated registers most of the rest.

Not measured
~~~~~~~~~~~~

Only the typical corner and mode ``full`` were run, as the power check is
configured. Low-rate power was not measured on its own, because neither
window holds a rate switch, and the whole workload mixes both rates in its
last four tiles. Glitch power is left out. The enable rates were compared
with the activity of power-busy-1 by hand, not by the script.

Recovery
--------

The target is ``power_mw`` at most 28.3 mW, 10% below release 1.2, on the
same workload with the same power settings. We took the candidates in the
order that the breakdown of release 1.2 ranks them and argued each from its
figures before changing anything.

SRAM accesses and clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros took 9.334 mW of 31.467. Their Liberty charges the clock pin
only for an access: a rising ``A_CLK`` with ``MEN``, ``WEN`` and ``REN`` all
low costs nothing, with ``REN`` or ``WEN`` alone high 0.30 or 0.50 pJ, and a
read 26.0 pJ, a write 33.4 pJ (``RM_IHPSG13_2P_256x32``, typical corner).
Every wrapper already gates its macro's clock with ``MEN``, so no macro sees
an edge with nothing to do, and only accesses count. Against the reads and
writes that the algorithm needs (section *SRAM accesses* below), two macros
did more than needed:

* The twiddle memory was read for every butterfly, 2,304 times an
  interferogram, and its gate was open 96.9% of the busy window (2.248 mW).
  A pass ``s`` needs only ``256 >> s`` twiddles, 511 in all.
* Each FFT bank read 1,280 words an interferogram where 1,216 are needed,
  because an unload read enabled both banks of the pair.

Both were changed in the RTL (plan, section *fft*): the butterflies of a
pass now run in rotated order and the twiddle is read once for each group
that shares it, and an unload read enables only the bank of its bin. The
rate power bench counts 511 twiddle reads and 1,216 reads a bank for each
interferogram after the change, at both rates.

Clock gating coverage and the place of each gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Gating already covered 3,872 of the 3,920 registers of ``clk_core`` and all
15 SRAM clock pins, and every gate stands at the centroid of its group with
its own tree below it (plan, section *Clock trees*), so a closed gate stops
its subtree too. The loss was in the enables: in the busy window ingest's
gate was open 69.3% of the time, the resampler's 92.7% and nonlin's 92.4%,
while ingest accepts beats for about 12% of a tile's time and the resampler
and nonlin move samples about half the time. A register behind an open gate
that holds its value still costs its clock pin, about 4.4 uW at 120 MHz
(the spare flops on an open branch read 4.0 to 4.5 uW), so ingest's 704
registers alone cost some 1.7 mW of the busy window while waiting. The
enables now drop while a unit waits with nothing to change (plan, section
*Clock gating*).

The tree itself
~~~~~~~~~~~~~~~

The ungated roots of ``clk_core`` and ``clk_fab`` took 2.092 mW of the
whole workload and the same in the idle window, where they are most of the
power. The duty-cycle stage of release 1.3 makes many head and leaf cells
of the gated branches smaller, which lowers their power, but it was not
chosen for that. Once the units' gates closed more often, the idle ratio
rose over its limit (15.68% on trial-6), and we made the ungated trees
smaller in three steps: every ungated leaf at size 4 where its edge stays
within 0.15 ns (trial-7: 15.12%), every ungated ``clk_core`` cell above
the leaves as well (trial-8: the root's edges slowed and the duty-cycle
stage ended at 120.6 ps, so the run was stopped), and the ``clk_core``
leaves down to size 2 (trial-9: 15.10%, and 1.7 ps of hold). The flow
went back to trial-7.

A breakdown of trial-7's idle window by clock root (power-idle-2 and
power-busy-2, each instance traced through the tree's buffers to its first
gate or mux) gave the ungated ``clk_core`` tree 1.158 mW (57 cells), the
ungated ``clk_fab`` tree 0.592 mW (54 cells), the registers on the two
roots 0.315 and 0.254 mW and the 17 registers on ``clk_ref`` 0.119 mW, of
2.696 mW. Levels 7 to 9 of the ``clk_fab`` tree hold 18 single-load
buf_8 and buf_16 cells in chains, 8.6 to 15.4 uW each, by which the tree
builder delays the 73 ungated ``clk_fab`` registers to the latency of the
gated FIFO and register file branches. One size 8 cell is not needed to carry one
edge, and ``clk_fab`` has no duty-cycle budget, so the fourth step sizes
every cell of the ungated ``clk_fab`` tree, from the root down, at the
smallest size of its kind (2, then 4) whose output edge stays within
0.15 ns in the placement estimate. On trial-10 it made 54 of 62 cells
smaller, and the idle window fell from 2.696 to 2.438 mW at the typical
corner (power-idle-3) while the busy window went from 26.766 to 26.483 mW
(power-busy-3), so the ratio at the slow corner fell from 15.12% to 13.95%
(``make power-ratio``, run closure-6). The ungated ``clk_core`` trunk's levels and
root buffers follow the tree builder's balance to the farthest gates, and
rebuilding them was not tried.

Operand isolation
~~~~~~~~~~~~~~~~~

The FFT's multipliers work in every step of every pass (its gate was open
99.98% of the busy window), and only the 7 drain steps of a pass's 263 carry
no butterfly, so isolating them would save under 3% of the FFT's
combinational power. The resampler's products load only when its pipeline
advances, and nonlin's stages likewise. We did not add isolation.

Downsizing
~~~~~~~~~~

The flow's power recovery by slack was not run, because the changes above
met the target with margin and any resize would spend hold margin (+0.03 to
+0.05 ns at the fast corner) and move the duty-cycle figure.

Release 1.3
-----------

The first candidate of release 1.3 (2f0ecbc) had the layout of trial-7
(commit f4fd783, whose flow sources it carried again as b2d882f), rebuilt
by run closure-5; the release layout is trial-10, given at the end of this
section. The tables of this section come from trial-7's own sign-off runs
(``--only`` with the power check, the record and the windows), made with
``scripts/power_breakdown.py`` as above; closure-5 rebuilt the same layout
(run record *Release 1.3*).

.. list-table:: Power check figures, whole workload (mW), typical corner
   :header-rows: 1

   * - Figure
     - Release 1.2 (closure-4)
     - Release 1.3 (trial-7)
   * - Total (``power_mw``)
     - 31.467
     - 22.736
   * - Internal
     - 23.066
     - 16.385
   * - Switching
     - 8.390
     - 6.339
   * - Leakage
     - 0.011
     - 0.011
   * - Clock
     - 6.045
     - 4.045
   * - Sequential
     - 11.165
     - 7.612
   * - Combinational
     - 4.922
     - 4.154
   * - Macro
     - 9.334
     - 6.925

The target of 28.3 mW is met with 5.6 mW to spare, a cut of 27.7%, in the
first round of changes, so no further attempt was needed.

.. list-table:: Power by unit, whole workload (mW)
   :header-rows: 1

   * - Unit
     - Release 1.2 (closure-4)
     - Release 1.3 (trial-7)
     - Change
   * - ``u_fft``
     - 6.885
     - 5.907
     - -0.978
   * - ``u_fft0``
     - 1.955
     - 1.907
     - -0.048
   * - ``u_fft1``
     - 1.886
     - 1.818
     - -0.068
   * - ``u_fft2``
     - 1.921
     - 1.878
     - -0.043
   * - ``u_fft3``
     - 1.849
     - 1.780
     - -0.069
   * - ``u_tw``
     - 2.470
     - 0.180
     - -2.290
   * - ``u_resampler``
     - 3.205
     - 1.670
     - -1.535
   * - ``u_ingest``
     - 1.804
     - 0.544
     - -1.260
   * - ``u_nonlin``
     - 0.873
     - 0.477
     - -0.396
   * - ``u_spectral``
     - 0.819
     - 0.823
     - +0.004
   * - Clock network
     - 6.058
     - 4.058
     - -2.000
   * - All other units and spare cells
     - 1.742
     - 1.694
     - -0.048
   * - Total
     - 31.467
     - 22.736
     - -8.731

The twiddle memory fell from 2.47 to 0.18 mW. The access count alone would
give about a fifth of its old power (511 reads against 2,304); the timer
gives less, because it weighs each clock edge of the macro by the mean
probability of its enable, which fell from 0.97 to about 0.2 as well. The
FFT banks fell by 3% (one bank per unload read). Ingest, the resampler and
nonlin lost 71%, 48% and 45%, almost all in register clock pins, and the
clock network lost 2.0 mW, both from the closed gates and from the smaller
ungated leaves.

.. list-table:: Power check figures of the windows (mW), typical corner
   :header-rows: 1

   * - Figure
     - Busy, 1.2 (power-busy-1)
     - Busy, 1.3 (power-busy-2)
     - Idle, 1.2 (power-idle-1)
     - Idle, 1.3 (power-idle-2)
   * - Total
     - 37.758
     - 26.766
     - 2.849
     - 2.696
   * - Internal
     - 28.053
     - 19.568
     - 1.828
     - 1.678
   * - Switching
     - 9.693
     - 7.187
     - 1.010
     - 1.007
   * - Leakage
     - 0.011
     - 0.011
     - 0.011
     - 0.011
   * - Clock
     - 6.869
     - 4.413
     - 2.142
     - 1.983
   * - Sequential
     - 13.090
     - 8.620
     - 0.699
     - 0.704
   * - Combinational
     - 5.701
     - 4.799
     - 0.006
     - 0.006
   * - Macro
     - 12.097
     - 8.935
     - 0.003
     - 0.003

Runs power-busy-2 and power-idle-2 are ``signoff run
signoff/ifp_power_busy.toml --only power`` and the same for the idle window,
on trial-7 at commit f4fd783. The busy window lost 29%, the idle window
only 5%, because with every unit gate closed the idle power is the ungated
trees of ``clk_core`` and ``clk_fab`` and their registers, which the
recovery did not touch except for the leaves. Without the macros, idle is
15.10% of busy here and 15.12% in ``make power-ratio`` at the slow corner,
over the 15% limit (plan, section *Power*; review G9).

The release layout (trial-10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial-10 adds the sizing of the ungated ``clk_fab`` tree by its edges
(44735ee, section *The tree itself*), and run closure-6 rebuilt it from an
empty ``build/``. Runs power-busy-3 and power-idle-3 are the two window runs
above on closure-6's layout, at commit 44735ee.

.. list-table:: Power check figures of trial-10 (mW), typical corner
   :header-rows: 1

   * - Figure
     - Whole workload (closure-6)
     - Busy (power-busy-3)
     - Idle (power-idle-3)
   * - Total
     - 22.457
     - 26.483
     - 2.438
   * - Internal
     - 16.171
     - 19.353
     - 1.467
   * - Switching
     - 6.274
     - 7.119
     - 0.960
   * - Leakage
     - 0.011
     - 0.011
     - 0.011
   * - Clock
     - 3.793
     - 4.161
     - 1.728
   * - Sequential
     - 7.607
     - 8.615
     - 0.701
   * - Combinational
     - 4.131
     - 4.773
     - 0.006
   * - Macro
     - 6.925
     - 8.935
     - 0.003

Against trial-7 the clock group fell by 0.255 mW in the idle window and by
0.252 mW in the busy window, the ungated ``clk_fab`` tree toggling alike in
both; the other groups moved by less than 0.03 mW. ``power_mw`` fell from
22.736 to 22.457 mW. Without the macros, idle is 13.95% of full load at the
slow corner in ``make power-ratio`` (closure-6), under the 15% limit.

Eclipse season
--------------

The low rate is there for the eclipse-season power budget, so we measure the
block busy at each core rate. The top-level testbench runs its workload at
the full rate, so it cannot give this figure. The rate power bench
(``tests/power``) starts the block as the testbench's workload does (resets,
twiddle load, ``BAND_START``, ``CTRL.RUN``), with one difference: at the low
rate it sets ``CTRL.RATE_LOW`` before the twiddles go in and keeps it for the
whole run. It then sends the workload's eight tiles back to back and checks
every spectrum beat against the expected vectors. The busy window is the one
of the testbench, from the end of pixel 7 to the end of pixel 31, which is 24
interferograms in steady state. The run stops at the end of the window.

.. list-table:: Clocks and streams in the two runs
   :header-rows: 1

   * - Clock or port
     - Full rate
     - Low rate
   * - ``clk_ref``
     - 120 MHz
     - 120 MHz
   * - ``clk_core``
     - 120 MHz (``clk_ref``)
     - 60 MHz (``clk_half``)
   * - ``clk_fab``
     - 100 MHz
     - 100 MHz
   * - ``clk_scan``, ``test_mode``, ``scan_en``
     - held low
     - held low
   * - Frame stream
     - one beat per ``clk_fab`` cycle while ``frm_tready`` is high
     - the same
   * - Spectrum stream
     - ``spc_tready`` always high
     - the same

``make power-eclipse`` runs the bench on the RTL to find the window, then on
the routed netlist at zero delay with the kit's cell and SRAM models, and
records the activity of every net over the window. The timer (OpenSTA) reads
that activity with the typical libraries of the cells and of the four SRAM
macros (1.20 V, 25 C), the typical SPEF from the sign-off extraction and the
mode's own constraints (modes full and low). The macros are included. This
follows the sign-off power check, which runs the whole workload instead of
the busy window. Before any power is reported, the target checks
that:

- the netlist reaches the window on the same cycles as the RTL and makes
  exactly the same SRAM accesses in it,
- the activity lasts as long as the window, within 0.1%,
- at least 97% of the pins are annotated (99.6% in both runs, and the timer
  propagates activity to the other 546),
- the fastest register clock pin of ``clk_core`` and of ``clk_fab`` toggles
  at the rate of the mode's constraints, within 1%.

Results
~~~~~~~

Run eclipse-1 is ``make power-eclipse`` at commit 7bc7171 (bench at
c5a8a2d) on the routed layout of release 1.2 (the closure-4 layout), with
its final netlist and the typical SPEF of its sign-off extraction. It took
6 minutes 40 seconds on two CPUs.

.. list-table:: Busy power of eclipse-1 (mW)
   :header-rows: 1

   * - Group
     - Full rate
     - Low rate
     - Low / full
   * - Clock
     - 7.244
     - 4.066
     - 0.561
   * - Sequential
     - 12.923
     - 6.690
     - 0.518
   * - Combinational
     - 5.856
     - 2.928
     - 0.500
   * - Macro
     - 12.045
     - 6.024
     - 0.500
   * - Internal
     - 27.853
     - 14.409
     - 0.517
   * - Switching
     - 10.203
     - 5.287
     - 0.518
   * - Leakage
     - 0.011
     - 0.011
     - 1.000
   * - Total
     - 38.067
     - 19.707
     - 0.518

.. list-table:: Energy per interferogram in eclipse-1
   :header-rows: 1

   * - Rate
     - Window (ns)
     - Time per interferogram (ns)
     - Energy per interferogram (nJ)
   * - Full
     - 473,380
     - 19,724
     - 750.8
   * - Low
     - 946,770
     - 39,449
     - 777.4

Both rates take 2,367 core cycles per interferogram. The low rate halves the
busy power (0.518 of the full rate) but not the energy of an interferogram,
which rises by 3.5%. The logic and the macros on ``clk_core`` cost the same
energy per interferogram at both rates (macros 237.6 nJ, combinational
115.5 nJ). The difference is in the clock and sequential groups, because the
``clk_fab`` side (stream FIFOs, register file and their tree) and the
``clk_ref`` root and divider keep their rate while an interferogram takes
twice as long. Leakage is 0.03% of the total.

The figures come from one seed at the typical corner only, with
zero-delay activity, so glitches are not counted. The timer gives the SRAM
read-data outputs no activity, even when it is set by hand, so the switching
power of those nets is left out of the macro group. The sign-off power
report of release 1.2 gives the macros 0.045 mW of switching power over the
whole workload, so we expect the gap to stay well under 1% of the total. The low rate's idle
power and a run under rate switches were not measured.

SRAM accesses
~~~~~~~~~~~~~

The bench counts every rising edge at a macro's clock pin with ``MEN`` high,
as a read with ``REN`` high and as a write with ``WEN`` high. The table gives
the counts from the first frame beat to the end of pixel 31, divided by the
32 interferograms of the run. They are the same at both rates and on the
netlist. Counted over the 24 interferograms of the busy window instead, the
figures move with the tile phase, because the window's edges cut through the
ingest of a tile (``u_ct0`` makes 42.7 writes and 233.8 reads per
interferogram there, against 64 and 256 over the run).

The needed counts follow from the plan (sections Throughput, ingest,
resampler, fft and spectral). Each FFT bank pair holds every other pixel,
and each corner-turn and calibration buffer every other tile, so their
figure per interferogram is half of what a pixel or a quarter tile costs
them. For an FFT bank, the nine passes of 256 butterflies read and write
2,304 words a pixel on each bank of the pair, the load writes 256 words and
the unload reads 128 words (two per bin, half of them in each bank).

.. list-table:: SRAM accesses per interferogram, measured in eclipse-1 (RTL) and needed
   :header-rows: 1

   * - Macro
     - Reads measured
     - Reads needed
     - Writes measured
     - Writes needed
   * - ``u_fft0`` to ``u_fft3``, each
     - 1,280
     - 1,216
     - 1,280
     - 1,280
   * - ``u_tw``
     - 2,304
     - 2,304
     - 0
     - 0
   * - ``u_ct0``, ``u_ct1``, each
     - 256
     - 256
     - 64
     - 64
   * - ``u_cal0``, ``u_cal1``, each
     - 64
     - 64
     - 64
     - 64
   * - ``u_pos``
     - 256
     - 256
     - 64
     - 64

Only the FFT banks read more than the algorithm needs. An unload read
enables both banks of the pair and the word is selected afterwards, so each
bank makes 64 reads per interferogram whose data is dropped. The twiddle
memory is counted at one read per butterfly, as built. A pass ``s`` uses only
``256 >> s`` different twiddles (511 over the nine passes), so reuse within
a pass could cut its reads, but that is a design change and was not tried.
The 256 twiddle writes happen at start-up, before the first tile.

The bench and each check of the target were seen to fail once on a bad
input: a flipped expected word (``+flip=100``, ``BENCH FAIL spectrum beat
100``), a missing SPEF, the low-rate activity read with the full-rate
constraints (``clk_core runs at 60.00 MHz, the constraints give 120.00
MHz``) and an activity file with a tenth of its instances removed (``only
89.5% of the pins have activity``). Each ended with a FAIL line and a
non-zero exit.

Release 1.3
~~~~~~~~~~~

Run eclipse-2 is ``make power-eclipse`` on trial-7, the layout of release
1.3, with its typical SPEF, at commit 2f0ecbc (the bench and scripts of
eclipse-1). It took 17 minutes on two shared CPUs.

.. list-table:: Busy power of eclipse-2 (mW)
   :header-rows: 1

   * - Group
     - Full rate
     - Low rate
     - Low / full
   * - Clock
     - 4.620
     - 2.671
     - 0.578
   * - Sequential
     - 8.479
     - 4.447
     - 0.524
   * - Combinational
     - 4.910
     - 2.455
     - 0.500
   * - Macro
     - 8.894
     - 4.449
     - 0.500
   * - Total
     - 26.903
     - 14.022
     - 0.521

.. list-table:: Eclipse-1 against eclipse-2
   :header-rows: 1

   * - Figure
     - Release 1.2 (eclipse-1)
     - Release 1.3 (eclipse-2)
     - Change
   * - Busy power, full rate
     - 38.07 mW
     - 26.90 mW
     - -29.3%
   * - Busy power, low rate
     - 19.71 mW
     - 14.02 mW
     - -28.9%
   * - Energy per interferogram, full rate
     - 750.8 nJ
     - 530.6 nJ
     - -29.3%
   * - Energy per interferogram, low rate
     - 777.4 nJ
     - 553.1 nJ
     - -28.9%

The low-rate figure fell by 28.9%, more than the 27.7% of ``power_mw``. The
bench counted 511 twiddle reads and 1,216 reads and 1,280 writes per FFT
bank for each interferogram, at both rates, against 2,304 and 1,280 at
release 1.2.

Run eclipse-3 is ``make power-eclipse`` on trial-10, the release layout,
with the typical SPEF of closure-6's extraction, at commit 44735ee, on two
shared CPUs at low priority. It gave 26.617 mW at full rate and 13.747 mW
at low rate (0.517 of full), 525.0 and 542.3 nJ per interferogram: the low
rate is 30.2% below release 1.2's 19.71 mW, and ``power_mw`` 28.6% below
its 31.47 mW.
