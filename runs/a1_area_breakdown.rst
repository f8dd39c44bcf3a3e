.. ==========================================================================
.. a1_area_breakdown.rst : cell area of release 1.6 by cause
.. ==========================================================================

==================================================
Run a1: cell area of release 1.6 by unit and cause
==================================================

1 Run
=====

Run a1 breaks down the cell area of release 1.6 before any area measure
of the 900 MHz grade is built. Release 1.6 starts at 54.30% utilization
on the fixed outline, against the own check's window of 50 to 54% and
the specification's 52%. The inputs are those of the build of run s19
(commit 7573291, RTL of release 1.6, layout byte for byte that of the
release run s18): the synthesized netlist, the floorplan database
``2_floorplan.odb``, the placed database ``3_5_place_dp.odb`` after
placement's repairs, and ``6_final.def``. Nothing was rebuilt.

``make area-breakdown`` (``scripts/area_breakdown.py``) read the
netlist with the kit's LEF views for cell sizes and pins and the slow
corner Liberty views for cell functions. The layout tool wrote each
database as DEF (``scripts/write_stage_def.tcl``), and the script
compared those with the netlist by instance name. Every flop counts at
its scan twin's area, as the utilization check counts it, so the
figures of the netlist and of the floorplan stand on one footing.
``AREA_SUMMARY=1`` prints the summary table alone, for judging another
netlist. The full report took 17 seconds. For section 10 the script
was also given ``6_final.def`` by hand.

2 Totals
========

The summary of the netlist is given below.

==========================================================  ======  ==========
Item                                                        Count   Area (um2)
==========================================================  ======  ==========
standard cells, flops at scan twin area                     85,984  15,831.6
standard cells, flops at their own area                             13,953.1
macros (LEF outline)                                        10      3,651.6
registers                                                   25,776  9,395.6
registers with their own output in the D cone (4 levels)    7,239
cells that serve only the feedback of those registers       10,761  969.5
registers with a synchronous reset term                     2,528   921.5
registers with a constant input                             76      27.8
registers with a twin (beyond the first of each group)      57      20.8
==========================================================  ======  ==========

The figures reconcile with the utilization check on the same databases.
On ``2_floorplan.odb`` the check reads 86,019 cells of 15,848.9 um2,
3,727 taps of 108.7 um2 and 3,651.6 um2 of macros on a core of
36,113.8 um2, 54.30%. The script reads the same four figures from the
DEF of that database. Of the 86,019 cells, 85,916 are cells of the
netlist by name (15,827.0 um2 in the netlist, 15,839.1 um2 after the
floorplan's resizing), 76 are buffers and inverters that the floorplan
step put in (8.6 um2) and 27 are tie cells, one for each tied pin, in place of the
netlist's two. The floorplan removed 68 cells of 4.6 um2 (66 buffers
and inverters). The netlist at its own flop area gives 13,953.1 um2,
which with the macros' Liberty area (3,577.4 um2) is the 17,530.6 um2
that synthesis reports. The 17,401 um2 that the runs table gives for
s19 equals the final layout's standard cell area with the spare cells
(section 10), not the synthesized area with the macros that its note
describes.

3 Area by unit
==============

Cells that have no name of their own belong to the unit of the
registers, gates or macros that they feed, and to "several units" when
they feed more than one. A cell that feeds only output ports belongs to
the units that feed it. The table gives um2.

====================  =======  =====  =======  =======  =========  ========
Unit                  Flops    Gates  Logic    Buffers  Inverters  Total
====================  =======  =====  =======  =======  =========  ========
``cmd_ingress``       95.1     0.8    25.5     0.0      5.0        126.4
``die_decoder``       87.1     0.3    27.4     0.0      4.7        119.6
``config_regs``       73.3     0.3    41.6     0.0      2.2        117.3
``window_engine``     1,298.7  40.7   863.6    4.0      149.3      2,356.3
``slot_store``        775.7    7.9    378.8    0.6      32.3       1,195.2
``dispatcher``        1,622.0  61.1   1,270.3  2.9      92.9       3,049.3
``chan_queue`` (8)    2,656.5  21.0   1,580.6  16.1     82.2       4,356.4
``done_fifo`` (8)     504.5    12.6   19.3     0.0      1.5        537.9
``cpl_unit`` (2)      1,694.2  96.1   1,056.2  4.2      149.4      2,999.9
``parent_counter``    186.3    4.7    99.0     0.0      22.1       312.1
``cpl_egress``        300.0    5.5    134.2    0.0      24.7       464.4
synchronizers         99.1     0.0    23.3     0.0      0.2        125.6
several units         0.0      0.0    35.2     17.4     18.6       71.3
total                 9,392.5  250.9  5,554.8  45.2     585.1      15,831.6
====================  =======  =====  =======  =======  =========  ========

Flops are 59.3% of the cell area. The eight reset synchronizer flops
(3.0 um2) have no scan twin and count at their own area; the two tie
cells (0.1 um2) count in the total only.

4 Registers
===========

A bank is a register name with its indices removed, so the eight
channels' copies of a queue field form one bank. A bank is storage when
its registers are entries of an array at least 8 bits wide, pipeline
when it is a single register of at least 16 bits, and control
otherwise (flags, pointers, counters, synchronizers). The load columns
are found in the netlist:

- A register has a hold (feedback) when its own QN output, directly or
  through buffers and inverters, is an input of its D cone within 4
  logic levels. Buffers and inverters are not counted as levels. The
  count is 5,752 at 1 level, 7,174 at 2, 7,222 at 3, 7,239 at 4, 7,272
  at 6 and 7,327 at 8, so 4 levels take in the hold multiplexers and
  few deeper paths. Counters and state registers show the same feedback
  as a hold multiplexer.
- A register has a gate when its clock comes through a clock gate.
- A register has a synchronous reset term when its D is unknown with
  every register output and input port unknown, and becomes 0 or 1
  when the four synchronized reset nets (the outputs of
  ``u_core_reset``, ``u_chan_reset``, ``u_fifo_core_reset`` and
  ``u_fifo_chan_reset``) are asserted, with ``scan_en`` low. Values are
  carried through each cell by its Liberty function. A register behind
  a gate whose enable is 0 in reset is not counted, since it keeps its
  value in reset.

The registers split by use, reset and load as follows.

========  =====  ============  ======  ==========
Use       Reset  Load          Flops   Area (um2)
========  =====  ============  ======  ==========
storage   none   gate          15,468  5,638.1
storage   none   gate, hold    2,390   871.2
storage   reset  gate, hold    288     105.0
control   none   gate, hold    2,756   1,004.6
control   reset  gate, hold    1,603   584.3
control   none   gate          516     188.1
control   reset  none          297     108.3
control   reset  gate          234     85.3
control   reset  hold          10      3.6
control   none   none          8       3.0
pipeline  none   gate          1,982   722.4
pipeline  none   gate, hold    128     46.7
pipeline  reset  gate, hold    64      23.3
pipeline  reset  gate          32      11.7
========  =====  ============  ======  ==========

Storage holds 18,146 flops (6,614.3 um2), control 5,424 (1,977.6 um2)
and pipeline 2,206 (804.1 um2). Of the storage flops, 15,468 have a
clock gate and no hold, mostly the queue stores, the ready lists, the
slot store and the done FIFOs. The 8 control flops with neither load
nor synchronous reset are the reset synchronizers themselves, whose
reset is asynchronous. The pipeline registers with feedback are
``dispatcher``'s second-push fields (128 flops) and four 16-bit
counters and ages (64 flops). ``parent_counter``'s ``p3_word`` counts
as storage; its feedback is a read bypass through the register, not a
hold in the RTL.

A reset net lies in the D cone of 8,605 registers. The other 6,077 of
them have no reset term: the 5,904 flops of the channel queue stores
read 0 in reset, because ``q_wr_valid`` falls in reset and each entry
sees the lane data only through ``take_first`` and ``take_second``, but
their entry gates are closed in reset, so they keep their value. The
other 173 reach the reset only through enables and selects.

Synthesis names each register with a suffix (``$_DFF_P_``,
``$_DFFE_PP_``, ``$_SDFF_PP0_``, ``$_SDFFE_PP0P_``). These are hints
only. On 9,141 registers the suffix disagrees with the structure in
enable or reset. The largest cases are listed below.

=================================================  ==========  ====  =====  =====
Bank                                               Suffix      Hold  Reset  Flops
=================================================  ==========  ====  =====  =====
``chan_queue`` ``store[].word[]``                  SDFF_PP0    no    no     5,904
``dispatcher`` ``channel[].entry[].word[]``        SDFF_PP0    no    no     1,920
``window_engine`` ``die[].window[]``               DFF_P       yes   no     512
``dispatcher`` ``half[].map_group[].group_map[]``  SDFF_PP1    yes   yes    256
``parent_counter`` ``counter_bank[].p3_word[]``    DFF_P       yes   no     128
``cpl_unit`` ``s1_data[]`` (north and south)       SDFF_PP0    no    no     80
=================================================  ==========  ====  =====  =====

The queue stores and the dispatcher's ready list entries carry SDFF
because their data is an AND of a write select with the lane or push
data (``bank_data`` is 0 unless a push is valid), not because of a
reset. The window counters and ``group_map`` are counters and free maps
that update themselves, and ``p3_word`` is the bypass above. The
remaining 341 are mostly counters and pointers whose feedback is an
increment, marked SDFF without E.

5 Hold multiplexers
===================

For each register with feedback, the cells that serve only the
feedback are those on a path from its own output to its D within the 4
levels whose outputs reach nothing but that path and that D, less any
cell that also takes a reset net (the reset term stays without the
hold). This is an estimate. Where the hold is merged with a write
select or a priority (``cpl_unit``'s table entries), the estimate
includes cells that would shrink, not vanish. All banks with feedback
give 969.5 um2. The 15 largest are given below with the gate of each
and what the RTL says of the gate's opening.

==================================================  =====  =====  =====  =====================================================
Bank                                                Flops  Cells  um2    Gate and its opening
==================================================  =====  =====  =====  =====================================================
``window_engine`` ``die[].window[]``                512    939    117.7  ``die[].u_die_flag_gate``: write, reset, close-all,
                                                                         open or pending; the counter counts down in
                                                                         every opening, a state update, not a hold
``window_engine`` ``die[].block[]``                 768    1,462  97.5   ``die[].u_die_field_gate``: write of the die
                                                                         (``fire_page`` and its die select) and every
                                                                         reset cycle
``cpl_unit`` south ``table_entry[].pending[]``      512    907    96.2   ``table_group[].table_entry[].u_entry_gate``:
                                                                         only on writes of ``pending`` (sweep,
                                                                         allocation, clear); the priority select stays
``cpl_unit`` north ``table_entry[].pending[]``      512    895    94.9   as south
``window_engine`` ``die[].page[]``                  640    1,200  82.8   ``die[].u_die_field_gate``, as ``block``
``cpl_unit`` south ``table_entry[].last_slot[]``    256    496    41.7   ``u_entry_gate``: also on sweep and clear, which do
                                                                         not write this field
``cpl_unit`` south ``table_entry[].channel[]``      256    482    41.5   as ``last_slot``
``cpl_unit`` north ``table_entry[].last_slot[]``    256    512    41.5   as ``last_slot``
``cpl_unit`` north ``table_entry[].channel[]``      256    483    41.1   as ``last_slot``
``dispatcher`` ``half[].map_group[].group_map[]``   256    360    37.1   ``map_group[].u_group_gate``: reset, a free or an
                                                                         allocation in the group; the map keeps its bits
                                                                         and ORs returned ones, an update
``window_engine`` ``die[].planes[]``                256    509    33.5   ``die[].u_die_field_gate``, as ``block``
``window_engine`` ``die[].generation[]``            256    288    27.1   ``die[].u_die_field_gate``, as ``block``; has a
                                                                         reset
``cpl_egress`` ``track_entry[].status_part[]``      124    244    24.7   ``track_entry[].u_gate``: allocation, map or status
                                                                         answers; map answers do not write it
``config_regs`` ``planes[][]``                      128    256    22.4   ``u_config_gate``: reset or any configuration
                                                                         write, shared by all 64 entries
``window_engine`` ``die[].opcode[]``                192    192    16.8   ``die[].u_die_field_gate``, as ``block``
==================================================  =====  =====  =====  =====================================================

The die fields (``block``, ``page``, ``planes``, ``opcode``, ``count``,
``multi``, ``chain``, 253.7 um2 of hold-only cells besides
``generation``) load on ``dec_member_select`` behind a gate that opens
on ``fire_page`` and the die select or in reset. Outside reset each
opening is a write of that die, since the die select implies the
member select. The gate also opens in every reset cycle, in which the
hold keeps the fields. The ``pending`` fields of the two completion
units are the other bank whose gate opens only on its own writes. The
``last_slot``, ``channel``, ``status_part`` and configuration banks
share a gate with fields that are written more often, and need their
hold as written.

6 Constant and twin registers
=============================

Run s4 found 204 registers with a constant input and 57 with a twin.
Release 1.6 has 76 registers whose D is constant (27.8 um2), found by
carrying the tie cells' values through the cone, and 57 twins (20.8
um2), registers with the same D net and the same clock net as another,
in 31 groups. The constant registers are listed by bank below. The
script lists each by name.

===========================================================  =====
Bank and bits                                                Flops
===========================================================  =====
``chan_queue`` ``sub_data[80:77]``, 8 channels               32
``cpl_unit`` ``status_queue[].status_entry[].word[40]``      24
``dispatcher`` ``channel[].in_flight[3]``                    8
``cpl_unit`` ``update_entry[].word[9]``                      8
reset synchronizers, ``stage1`` (D tied high)                4
===========================================================  =====

The twin groups are listed below. The last two groups are per-channel
copies of one synchronized flag.

==================================================================================  ======  =====
Group                                                                               Groups  Extra
==================================================================================  ======  =====
``done_fifo`` ``write_gray[]`` and ``write_position[]``                             8       8
``chan_queue`` ``publish_gray[]`` and ``publish_position[]``                        8       8
``window_engine`` ``close_new_generation[]`` and ``sw_generation[]``                4       4
``window_engine`` ``sw_data[120:122]``, ``sw_die[5:3]`` and ``close_channel[]``     3       6
``window_engine`` ``close_die[]``, ``sw_data[117:119]`` and ``sw_die[2:0]``         3       6
``window_engine`` ``close_new_count[]`` and ``sw_slot[]``                           2       2
``die_decoder`` ``dec_data[]`` and ``dec_config``                                   1       1
``chan_queue`` ``u_chan_open_sync.stage1``, eight channels                          1       7
``chan_queue`` and ``done_fifo`` ``core_open``, eight channels each                 1       15
==================================================================================  ======  =====

7 Buffers and inverters
=======================

Synthesis left 210 buffers (45.2 um2) and 13,243 inverters (585.1
um2). They are classed by the net they read below, with the mean number
of sinks on the net they drive.

========  ================  ======  =====  =====
Class     Input net         Cells   um2    Sinks
========  ================  ======  =====  =====
inverter  register output   8,651   380.1  3.1
inverter  logic             4,583   204.4  5.0
buffer    logic             130     22.5   57.7
buffer    register output   44      16.3   131.8
buffer    reset             20      5.2    106.0
buffer    output port       16      1.2    0.0
inverter  reset             4       0.3    65.2
inverter  input port        4       0.2    2.8
inverter  output port       1       0.0    3.0
========  ================  ======  =====  =====

The inverters on register outputs give Q from the flops' QN. By unit
they are 2,718 in ``window_engine`` (119.1 um2), 2,057 in ``cpl_unit``
(90.5 um2), 1,273 in ``chan_queue`` (55.7 um2), 834 in ``dispatcher``
(37.0 um2), 412 in ``parent_counter``, 395 in ``cpl_egress``, 369 in
``slot_store`` and 345 in several units. The buffers on logic drive
select nets of 58 sinks on average, mostly in ``chan_queue`` (66
buffers, 16.1 um2) and ``dispatcher`` (27).

8 Largest logic cones
=====================

The cone of a bank is every logic cell in the fan-in of its D pins, up
to registers, macros and ports. Cones of different banks overlap, so
they do not add up. The largest ones by unit are these.

======================  ===========================================  ======  =====  =======
Unit                    Bank                                         Flops   Cells  um2
======================  ===========================================  ======  =====  =======
``chan_queue`` (8)      ``store[].word[]``                           5,904   9,594  1,083.8
``chan_queue`` (8)      ``sub_data[]`` (read multiplexer)            1,024   3,323  461.6
``dispatcher``          ``channel[].head_size_held[]``               16      4,508  470.3
``dispatcher``          ``channel[].entry[].word[]`` (lane selects)  3,648   3,909  412.2
``dispatcher``          ``issue_latency[]``                          8       2,377  270.3
``window_engine``       ``die[].window[]``                           512     3,144  355.4
``window_engine``       ``die[].open`` (64-way die select)           64      3,171  324.0
``window_engine``       ``expire_channel[].entries[]``               288     2,691  242.4
``cpl_unit`` (2)        ``table_entry[].pending[]``, each unit       512     2,552  239.9
``cpl_egress``          ``out_data[]``                               64      657    74.3
``parent_counter``      ``counter_bank[].p3_word[]``                 128     760    70.3
``slot_store``          ``owner_group[].member[].owner[]``           256     766    71.4
======================  ===========================================  ======  =====  =======

The queue store's cone is the lane AND gating of each entry (128 bits
by six entries by two lanes) with the lane buses and their selects. The
dispatcher's head size and latency registers sit behind the oldest
entry search over each ready list. The window engine's decision state
reads the die state of 64 dies through the die select.

9 Ties and spares
=================

The netlist has two tie cells, a TIELO with 18 sinks and a TIEHI with
9. The floorplan gives each tied pin its own tie cell (27), and
placement adds 248 for the tied pins of the slot store's macros and 64
more, 339 cells of 14.8 um2. The final layout has 499 tie cells (21.8
um2), 160 of them in the 32 spare clusters, which hold 832 cells of
98.4 um2. The spares are placed after placement's repairs and appear in
neither the floorplan nor the placed figure.

10 Stages
=========

Cell area at synthesis, at the floorplan and after placement's repairs
is given below, counted as the utilization check counts, with the
final layout for reference.

===============================  =======  ==========  ========  ===========
Stage                            Cells    um2         Change    Utilization
===============================  =======  ==========  ========  ===========
synthesis (scan twin area)       85,984   15,831.6              (54.25%)
floorplan (``2_floorplan``)      86,019   15,848.9    +17.2     54.30%
placed (``3_5_place_dp``)        94,408   16,521.9    +690.2    56.16%
final (``6_final``), spares in   103,109  17,401.2    +1,569.6  58.60%
===============================  =======  ==========  ========  ===========

The synthesis figure in parentheses is the utilization that the netlist
would give with the same taps and macros. Placement's repairs add 673
um2 over the floorplan. The parts are listed below.

====================================================  ======  =====
Change from the netlist to the placed layout          Cells   um2
====================================================  ======  =====
``rebuffer`` buffers                                  2,950   308.8
``rebuffer`` inverters                                3,816   255.3
port buffers (``output``, ``input``)                  1,565   119.6
tie cells                                             339     14.8
``load_slew`` buffers                                 129     9.7
``rebuffer`` logic, scan port buffers                 38      5.4
resizing of kept cells                                        +31.8
netlist cells removed (411 buffers and inverters)     -413    -55.2
====================================================  ======  =====

Placement removed 411 of synthesis's 13,453 buffers and inverters and
put 6,766 of its own back, most on the high-fanout select and reset
nets and the lane buses. So a measure on synthesis's buffers and
inverters changes the floorplan figure, but its effect after placement
must be read from the placed area, as the plan's section 12 requires.

11 Checks and not run
=====================

The script stops with exit status 1 on a netlist line that it does not
parse, a cell that the LEF views lack, a pin that the cell lacks, a net
read but never driven, a combinational loop, a cell without a Liberty
function, and a DEF component that it does not parse or know. Four bad
inputs were run, each made at run time under the build folder and not
kept:

===========================================  =============================================  ====
Input                                        Message                                        Exit
===========================================  =============================================  ====
netlist with an ``assign`` line added        ``unparsed line: assign scan_out = scan_in;``  1
netlist with one flop as ``DFFHQNx9``        ``unknown cell DFFHQNx9_ASAP7_75t_R``          1
missing netlist                              ``cannot read ...``                            1
floorplan DEF with one cell as ``HB9xp67``   ``unknown cell HB9xp67_ASAP7_75t_R``           1
===========================================  =============================================  ====

``make area-breakdown AREA_SUMMARY=1`` on the netlist with ``DFFHQNx9``
stopped with the same message and make's exit status 2. The DEFs that
the make target wrote from the two databases are byte for byte those
written by hand for this record.

Not run: no netlist was rebuilt, and no measure was estimated beyond
the hold-only cells. The hold-only estimate is structural and was not
checked by removing a hold and synthesizing again. The classes of use
follow the name rule of section 4, not the specification's register
tables. The clock gates' openings were read in the RTL for the 15 banks
above only.
