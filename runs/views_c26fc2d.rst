Hand-off views of c26fc2d's route
=================================

The first views made from a routed database. The flow of c26fc2d (RTL of 16d86ab) ran to ``make route`` on 8
threads, so there was no ECO stage output. Its final database, netlist and DEF were copied into one folder under
the ECO stage's names, and the GDS was streamed there from the DEF by the flow's stream script (250 ports
labelled, 343 cells). Then, on 4 threads::

    make views VIEWS_SOURCE=FOLDER/7_eco
    make views-signoff VIEWS_SOURCE=FOLDER/7_eco
    make views-check VIEWS_SOURCE=FOLDER/7_eco

Extraction and the abstract took 39 s, each of the six SDC sessions and the three Liberty sessions about a
minute, the sign-off slack run 6.5 minutes on 2 cores, and the read-back 75 s. Sign-off's ir check on the same
database took 9 minutes on 4 cores.

Read-back
---------

``views check: 0 failed``. The GDS has one top cell of 1,340.16 x 2,003.40 um with all 250 LEF pins labelled.
In the small top, at each corner, the block was placed legally, its 250 LEF pins equal the database's in shape
and layer, Metal1 to Metal5 are obstructed whole, pdngen put 260 TopVia2 arrays on each supply, and paths were
timed through 415 arcs::

    input-setup: pass slack 5.8347 ns, sfd to u_demod/cir_sfd
    output-setup: pass slack 4.6738 ns, u_demod/mac_valid to u_valid_reg/D
    clock-to-output of mac_valid by corner: slow_1p08V_125C 3.4528, typ_1p20V_25C 2.14, fast_1p32V_m40C 1.4205: pass

No port's paths in the models begin or end at an SRAM, and no worst path of the SDC read-back does, so no figure
is marked as an estimate.

Slack against sign-off
----------------------

The first generator read the netlist in OpenSTA with all three corners loaded and wrote one SDC for each mode.
Five of the twelve setup figures then differed from sign-off's, all on port paths (smp_data[60] at func typ and
fast, scan_en in shift mode). Two causes moved the reference register away from sign-off's. Without the
database the sign-off helper cannot tell which cells are macros, so it counted the SRAMs' clock pins in the mean
arrival. And with three corners loaded it picks the register nearest the mean at all of them, while sign-off
picks the nearest at each corner alone. The generator now runs in OpenROAD on the database, one session for each
mode and corner, and writes one SDC for each (hrp_demod_func_typ_1p20V_25C.sdc, for example). Its typ registers
are sign-off's (u_fingers.finger_wq[68], u_ring.u_rel_sync.g_bit[1].u_stage1, u_reg_cdc.cfg_snapshot[89]).

=====  ===============  =====  ==========  ==========================  ==========
mode   corner           check  sign-off    first generator             now
=====  ===============  =====  ==========  ==========================  ==========
func   slow_1p08V_125C  setup  -2.480077   -2.480077                   -2.480077
func   typ_1p20V_25C    setup  0.974167    0.995598                    0.974167
func   fast_1p32V_m40C  setup  1.527926    1.532032                    1.527926
shift  slow_1p08V_125C  setup  16.161145   16.160425                   16.161146
shift  typ_1p20V_25C    setup  21.221293   21.221885                   21.221294
shift  fast_1p32V_m40C  setup  24.196103   24.196864                   24.196104
=====  ===============  =====  ==========  ==========================  ==========

The hold figures (0.037022 slow, -0.027270 typ, -0.051405 fast in func mode, and -0.027281 and -0.051421 in shift
mode) were equal in both runs. The first run ended ``views check: 5 failed`` and exit 1.

Faults planted in copies of the views
-------------------------------------

A copy with the cir_sfd pin moved by 2 um in the LEF, a ``source`` line and a smp_clk setup uncertainty of 0.3 ns
in the func typ SDC, and the fast model renamed as the slow one failed six items: the stand-alone form of that
SDC, the pins at all three corners, the falling clock-to-output, and func typ setup (0.9152 against 0.9742). A
second copy whose LEF had lost the Metal3 obstruction and the VDD pin failed pins, obstruction and supply. The
GDS read-back failed against a LEF with a renamed pin.

Static drop
-----------

Sign-off's ir check, with the testbench workload at 48.6 mW (typ_1p20V_25C) and each rail fed along its 13
TopMetal1 pins::

    drop/VDD  0.15158 % (at most 3), 1.82 mV at wire23099 (13.397, 1564.47)
    drop/VSS  0.15325 % (at most 3), 1.84 mV at _75618_ (443.075, 918.695)

Not checked
-----------

The ECO stage's output, which this run did not make; the GDS against DRC and LVS, which sign-off's own checks
judge; the SPEF against sign-off's extraction other than through the twelve slack figures; the Liberty models
against flat timing of a top; the pins' antenna areas in a chip-level antenna check.
