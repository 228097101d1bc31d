CI checks on bad inputs
=======================

The placed-design checks of ``make ci-place`` were run once on bad constraints, on the place-2 database, to
see them fail. A copy of the tree at commit 5c44f6b was given a bad SDC and
``flow/ci_checks.tcl`` was run on it by hand in each mode.

A constraint naming a port that does not exist (``set_false_path -from [get_ports no_such_port]``) failed
the flow and func modes, exit status 2::

    FAIL sdc: flow: [WARNING STA-0366] port 'no_such_port' not found.
    FAIL sdc: flow: [WARNING STA-0471] no valid objects specified for -from.
    ci checks (flow): 2 failed

With both output delays of ``bin_ready`` removed, the flow mode failed, exit status 2::

    FAIL constrained: flow: Warning: There is 1 unconstrained endpoint.
    ci checks (flow): 1 failed

Removing only the ``-max`` delay was not caught, because the ``-min`` delay still constrains the port for
hold. The check for a missing setup budget on a port is left to sign-off's ``sdc`` check, which holds each
port to its limits.

``scripts/check_floorplan.py`` fails on its own bad case in every CI run (``ci-floorplan-case``): 13 of 13
items fail on ``tests/cases/floorplan_bad.def``. The illegal-macro check of ``ci_checks.tcl`` was not run on a
bad database. Its supply check failed on a real one, in a clean-clone run of ``make test`` on commit 4dad081:
the scan output buffers that the stitch adds were held from repair before ``global_connect`` had reached
them::

    FAIL supply: scan_out_0_buffer/VDD has no supply net
    FAIL supply: 16 supply pins without a net in all
    ci checks (flow): 11 failed

The stitch now connects their supplies before it holds them.

SLVT limit of the timing report
-------------------------------

``flow/report_timing.tcl`` fails when the SLVT share of the cells is over 35%. We gave it a copy of the placed
database of the CI run of commit 167e544 in which every second core cell with an LVT or RVT master was swapped
to its SLVT twin (39,775 of 83,642 cells), and it failed with exit status 2::

    SUMMARY cells 83642 cell_area_um2 11989 macro_area_um2 11798 l_area_um2 42172 util_pct 56.4 slvt_pct 52.6
    MISS SLVT share 52.6% over the limit of 35%

The swap was done by a throw-away script in a scratch folder, which is not part of the project.

The macro grid rule of ``ci_checks.tcl`` failed in the CI run of commit 8a66012 on a real database: the ten
macros stood 0.024 um above the row grid after the M4 track rise, and the check flagged each of them as off
the grid. The rule now allows a rise below one M4 pitch (commit 167e544).
