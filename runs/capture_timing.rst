Capture mode on release 2.0's layout
====================================

Release 2.1 adds the capture mode (``constraints/capture.sdc``: test_mode 1,
scan_en 0, the 50 ns test clock on both trees, the reset pads on the flops'
asynchronous pins, 10 ns tester budgets) and runs it on release 2.0's routed
layout, components 66d82504..., unchanged. The run was
``signoff run signoff/aucuba.toml --only lock,slack,constrained,sdc,exceptions,crossings,clocks``
(run capture_first), followed by ``make mode-compare`` and
``make scan-enable-timing`` on its parasitics.

Every check of the run passed: slack 63 of 63 items, crossings 9 of 9 with
the resets' test-mode entry, constrained 26, sdc 30, exceptions 3, clocks
15. Capture needs no hold repair, so the base layers stay release 2.0's.

Worst slack by mode
-------------------

============= ================ ================ ================ ================
mode          setup slow (ns)  setup fast (ns)  hold slow (ns)   hold fast (ns)
============= ================ ================ ================ ================
func          0.099            2.544            0.333            0.099
shift         22.606           23.684           0.333            0.099
capture       22.606           23.684           0.333            0.099
============= ================ ================ ================ ================

The kit's scan flop and clock gate give their D and GATE checks no
scan-enable condition, so shift already times the functional paths and
capture also times the scan paths. The 200 worst endpoints of each check
are the same in shift and capture and differ by 0.2 ps at most, from the
scan-enable conditions of some clock-to-output arcs:

.. code-block:: text

   check  corner  worst func  worst shift  worst capture  common endpoints  largest capture-shift difference
   hold   fast        0.0988       0.0988         0.0988  200 of 200       0.0001
   hold   slow        0.3326       0.3327         0.3326  200 of 200       0.0002
   setup  slow        0.0992      22.6061        22.6061  200 of 200       0.0001
   setup  fast        2.5443      23.6836        23.6836  200 of 200       0.0001

   hold  fast    0.0988  u_core.u_mbist.address[0]$_DFF_PN0_/Q -> u_core.u_mbist.bist_addr[0]$_DFF_PN0_/D
   hold  fast    0.1020  u_core.u_mbist.address[2]$_DFF_PN0_/Q -> u_core.u_mbist.bist_addr[1]$_DFF_PN0_/SCD
   setup slow   22.6061  scan_lockup_1/Q -> u_core.u_pipe0.u_cm.g_line_lane[0].g_line_parity[1].g_bank[2].value[5][9]$_DFF_P_/SCD
   setup slow   24.9074  u_core.u_adc.lane_q[2][5]$_DFF_PN0_/Q -> scan_lockup_3/D

The worst capture setup path is a lockup latch's half cycle into the next
flop's scan input. The worst functional path at 50 ns has far more slack.
The worst hold path is the BIST controller's address into its issue
register, the same path and slack as in func (+0.099 ns). Recovery and
removal of the reset pads, which reach every cleared flop through the
bypass muxes, are met in both test modes (removal +0.58 ns at the fast
corner from sys_rst_n to ``u_trig.read_ptr``).

scan_en
-------

No mode times scan_en, since each holds it by case analysis. The tester
changes it only in a cycle without a clock pulse, so it has one test clock
period from its pad to the SCE pins. Timed as a tester input with the
10 ns budget, it reaches all 10,618 SCE pins (10,522 flops and 96 gates)
with 37.9 ns of setup slack at the slow corner, worst at the FIR datapath's
clock gate (arrival 13.08 ns). The same check at a 48 ns budget fails with
-0.100 ns, which shows that it reads the paths.

Not run
-------

The whole sign-off of the release runs the capture mode again in
``make signoff``. Capture timing with scan_en changing together with a
clock pulse is not a case: the tester program never does it, and a lint of
the STIL file refuses it.
