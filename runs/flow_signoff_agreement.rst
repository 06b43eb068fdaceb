Flow timing against sign-off
============================

On the clean build of make-clean-1 the top's ECO read +0.034 ns of setup at the slow corner where sign-off read -0.046 ns, and +0.101 ns of hold at the fast corner where sign-off read +0.011 ns. The partition was off by similar amounts. Two causes were found, and after their fixes the flow reads what sign-off reads to the picosecond at every corner and mode of both levels.

Causes
------

The port budgets count from the register nearest the mean clock arrival, which the SDC picks when it is read. The ECO read the SDC before the extracted parasitics, so the pick was made on the layout without wires, and at the top it fell on a register 0.123 ns before the mean. Sign-off reads the parasitics first. The ECO and its reports now do the same, and a session with both corners loaded picks a register within 2 ps of sign-off's choice.

The flow's corner parasitics came from one nominal extraction scaled with ``adjust_rc``. Each factor counts from the nominal values, not from the last scaling, so the fast files held 0.88/1.12 = 0.79 of the nominal resistance and capacitance instead of 0.88. Sign-off also keeps the resistance at its nominal value and scales only the capacitance (its SPEF files carry ``*C_UNIT 1.12 PF`` and ``0.88 PF``). The flow now writes capacitance times 1.12 and 0.88 with nominal resistance. One net of the top, before and after:

::

    sign-off slow   *D_NET *1000 0.00510333  (C_UNIT 1.12)    R 40.2728
    flow slow       *D_NET *1000 0.00571573                   R 45.1055   before
    flow fast       *D_NET *1000 0.00400976                   R 31.6429   before
    flow slow       *D_NET *1000 0.00571573                   R 40.2728   after
    flow fast       *D_NET *1000 0.00449093                   R 40.2728   after

The SRAM views were not a cause: the kit has fast views only at -55 C, and the flow and sign-off read the same ones.

Figures
-------

Before, the flow's figures are the ECO's own report with both corners in one session. After, each mode and corner is timed in a session of its own at the end of the ECO (``reports/eco_corners.txt``), and sign-off ran ``--only timing`` on the same database. Runs part-clock-1 and top-clock-1 are the test builds of the new clock trees, below.

=================  ============  =================  =================  =================  =================
Level, run         Mode          Setup slow, flow   Setup slow, sign   Hold fast, flow    Hold fast, sign
=================  ============  =================  =================  =================  =================
top, make-clean-1  func          +0.034             -0.046             +0.101             +0.011
top, top-clock-1   func          +0.208             +0.208             +0.064             +0.064
top, top-clock-1   shift         +2.847             +2.847             +0.064             +0.064
part, make-clean-1 func          +0.147             +0.190             +0.100             +0.048
part, part-clock-1 func          +0.597             +0.597             +0.067             +0.067
part, part-clock-1 shift         +26.680            +26.680            +0.069             +0.069
=================  ============  =================  =================  =================  =================

The typical corner agreed as well (top +1.611 and +0.131 ns, partition +3.149 and +0.134 ns, in both tools). With the timers agreeing, the ECO repairs where less than 0.05 ns of setup or 0.03 ns of hold is left and aims at 0.07 and 0.06 ns.

Not checked here: the check-views comparison of each Liberty view with its layout is a separate check (``make check-views``), and the flat timing check across the hierarchy reads the same SPEF files.
