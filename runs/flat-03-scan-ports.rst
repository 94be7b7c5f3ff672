Scan ports timed in shift alone
===============================

Flat timing on the frozen layouts (signoff-02) gave ``u_part1``'s scan outputs 655.5 ps after
the partition's pin at SS in ``func``, against the partition's budget of 590 ps. The path ran
from the chain's last flop through the top's channels to the top's ``scan_out`` port, whose
nominal output delay in ``func`` is a tenth of the cycle. In ``func`` ``scan_en`` is held low,
so no scan flop takes ``scan_in`` and nothing reads ``scan_out``, and the budget bound only a
path that carries no data.

Both levels now take their scan ports out of setup in ``func`` (``set_false_path -setup
-from scan_in*`` and ``-to scan_out*``) and keep their hold. The reason stands beside each
exception. The sign-off command's equivalence check compares each routed netlist, with
``scan_en`` = 0 and ``scan_in`` free, against the synthesized netlist, which never reads
``scan_in``, and proves every register's next state and every output but ``scan_out`` equal
(partition 2,833 registers and 135 outputs, top 4,000 and 116). That is the proof that
``scan_in`` carries nothing in ``func``. The flops that partition scan outputs reach are scan
inputs of other chains, and the top's ``scan_out`` is read by the tester in ``shift`` alone,
which the interface description now states. Layout and synthesis keep the functional
budgets, so the chain ends stay near their pins. In ``shift`` the partition's scan budgets
come from the routed top, like the other groups: the top's tester ports take 4,000 ps, and
the routed top delivered the chains up to 4,430 ps after the mean and took up to 4,457 ps
out, so the budgets are 4,480 ps and 4,510 ps.

Because the exception makes ``scan_in`` an asynchronous input in ``func``, the top's crossing
check found 32 crossings into the partitions' scan inputs. They are listed with scheme
``other`` and the reason above, which the check prints as not verified.

The flat timing check now evaluates the partition's constraints in each mode in an
interpreter of its own, records each port delay with the patterns it was given and each
false path, and judges every group against the delay that binds it in that mode. A group
that a false path takes out, and ``scan_en``, which both modes hold, are printed and not
judged. The fault that cuts the edge budget to 100 ps still fails the check.

Results
-------

Run ``make flat-timing`` on the closure layouts (commit 9dbb318's scripts, sign-off
parasitics of the closure runs):

::

  flat_timing: SS func u_part1 scan_out* output max: not timed, 8 pins
  flat_timing: SS shift u_part1 scan_in* input max 4430.2 ps against a budget of 4480 ps
  flat_timing: SS shift u_part1 scan_out* output max 4457.0 ps against a budget of 4510 ps
  flat_timing: FF func u_part1 scan_out* output min 111.6 ps against a budget of -40 ps

=====================================  ================  ================
figure                                 signoff-02        closure layouts
=====================================  ================  ================
``scan_out`` in func, worst partition  655.5 (590) ps    not timed
``scan_in`` in shift                   not judged        4,430.2 (4,480) ps
``scan_out`` in shift                  not judged        4,457.0 (4,510) ps
flat setup, SS                         +28.3 ps          +29.7 ps
flat hold, FF                          +9.9 ps           +10.0 ps
clk arrival spread, flat               86.0 ps           70.4 ps
=====================================  ================  ================

What went unchecked
-------------------

The scan outputs' late budget in ``func`` is no longer judged at either level, by design. No
bench run drives ``scan_in`` in ``func``; the proof above stands in for one.
