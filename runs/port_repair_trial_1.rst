Port repair trial 1: the top's port nets back to a repeater every 50 um
=======================================================================

In run *closure 4* the top's post-route repair stage put a repeater every 20 um on each port net that it
repaired, a rule made for the engine's ``scan_out[4]``, and sign-off's setup on the path from
``u_collect.u_port_buffer.skid_valid_reg`` to ``scan_out[80]`` fell from +28.8 ps (run *closure 3*) to
+4.9 ps. This trial traced that path on run *closure 4*'s databases before and after the stage, each with
the stage's own extraction and the top's func constraints, and then ran the stage again on run *closure 4*'s
detailed route at four threads with the top's port nets at 50 um (commit b5a6823).

Trace
-----

The route did not detour. All 220 of the top's port nets longer than 20 um route within 3% of their pins'
half perimeter, where the engine's ``scan_out[4]`` routes 148.4 um on a 103.9 um span. The slack went on
repeaters:

=========================================== ================== ================== ==================
``scan_out[80]`` path, func SS (ps)         before the stage   run *closure 4*    this trial
=========================================== ================== ================== ==================
clock at ``skid_valid_reg/CLK``             516.1              516.5              516.2
``net27323`` (94.1 um)                      57.0               100.9 (2 added)    101.6 (2 added)
port net, ``output415`` to the port (79 um) 59.4               134.8 (4 added)    80.6 (1 added)
arrival at the port                         1,212.8            1,323.3            1,268.5
slack                                       +48.8              -61.9              -6.9
slew at the port                            101.4              31.1               40.7
=========================================== ================== ================== ==================

The port net needed a repair (101.4 ps), but four repeaters took it to 31 ps and added 75 ps of delay. The
other repaired port nets went the same way (``scan_out[82]`` from +196.3 to +64.7 ps of slack).

After the stage
---------------

============================================ ===================== =====================
figure after the stage                       run *closure 4*       this trial
============================================ ===================== =====================
worst setup SS, TT, FF                       -61.9, +57.0, +74.6   -6.9, +57.0, +74.6
worst hold FF                                +6.4                  +6.4
cells added, resized                         101, 1                61, 19
data pins over 90 ps, within 5 ps of it      none, none            none, none
============================================ ===================== =====================

Run *closure 3* read -7.7 ps at the same point and +28.8 ps at sign-off. The ECO, final and sign-off
stages and the flat check did not run on this trial, and the stage was not rerun unchanged at four threads.
The two repeaters on ``net27323`` come from the 50 um rule for all data nets and stay.
