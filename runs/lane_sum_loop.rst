Lane: sum-register margin at placement
======================================

Every path into the lane's sum registers, the memory read leg included, must
keep 200 ps of SS setup slack, so that the saturating-sum change fits in the
loop later. We measure it on the placed lane with ``flow/common/sum_paths.tcl``
(slow corner, ideal clocks, placement parasitics, the lane's ``func`` SDC),
which fails below ``SUM_MARGIN_PS``. It failed on every run below, so it is
also seen to fail.

Runs
----

Each run is the lane flow through placement at 943 ps on the RTL of the
commit named, outline 81.756 x 163.62 um. Runs ``a`` and ``b`` were the flow's
own lane builds, ``c`` to ``e`` separate builds at 4 threads. A blank was not
read.

=====  ==========  ==================================  =========  ==========  ========
run    RTL         loop structure                      sum regs   memory leg  lane WNS
=====  ==========  ==================================  =========  ==========  ========
a      4a61d7c     one valid and one select for all    90 ps      247 ps
                   256 adder inputs
b      46ef3a8     select copy a column, valid in the  132 ps     241 ps
                   placement bits
c      c03352c     placed addend registered in the     135 ps     223 ps      +17 ps
                   scaling stage
d      61fa262     an adder per source, select after   104 ps                 -4.3 ps
e      07c7fb3     select copy a byte                  111 ps     223 ps      +20 ps
=====  ==========  ==================================  =========  ==========  ========

Run ``a``'s worst path, from the token valid through two buffer levels into
the addend gates::

    u_acc_rmw.add_valid$_SDFF_PP0_/QN    64.39   64.39
    place3683/Y (BUFx6f)                  34.96   99.34
    place3682/Y (BUFx6f)                  96.94  196.28
    ...  carry chain                             796.69
    slack (MET)                                   90.06

Run ``c`` moved the column placement out of the loop, and its worst path is a
select copy ahead of the carry chain::

    u_acc_rmw.gen_select[2].forward_written_copy/QN   94.82   94.82
    place3729/Y (BUFx6f)                             49.61  144.43
    place3718/Y (BUFx5)                              67.42  211.85
    place3717/Y (BUFx2)                             114.01  325.86
    ...  select, ten AO21 carry stages                      752.20
    slack (MET)                                              134.69

Diagnosis
---------

* Runs ``a`` to ``c`` removed real fan-out from the loop, and the placed
  addend (run ``c``) is kept: the loop is now a forward select and one adder.
* Synthesis merges the three adders of run ``d`` back behind one select, so
  that change bought nothing and was reverted.
* With a copy for each byte (run ``e``) each copy still reaches its eight mux
  bits through three wire buffers, because the copies are placed beside the
  row comparators, away from the adders. Reverted to one copy a column.
* The flow's repair steps act only on negative slack, and these paths have
  +104 to +135 ps, so the tools never work on them. The carry chain is left
  as ten AO21 stages (about 300 ps) for the same reason.
* A ``set_max_delay`` to the sum registers' data pins, tried as a flow-only
  bound, is lost at the floorplan's scan swap: the swap replaces the flops,
  and the SDC written after it carries a bare ``set_max_delay 743`` with no
  pins. That bound was removed again.

Clock tree and routing
----------------------

Repair never acted on these paths at placement, so the flow now adds 200 ps
of setup uncertainty at the sum registers' clock pins after the tree
(flow only, sign-off reads the plain SDC), and ``lane_09`` also delays the
sum registers' clock branch by two buffers. Repair then closes the margin at
global route, and detailed routing takes some of it back:

==========  ==========================  =========  ==========
run         database                    sum regs   memory leg
==========  ==========================  =========  ==========
lane_08     routed, flow extraction     186.7 ps   265.8 ps
lane_09     global route                200.1 ps   293.1 ps
lane_09     routed, flow extraction     183.7 ps   299.5 ps
==========  ==========================  =========  ==========

Saturating-sum trial
--------------------

``make trial-saturate`` builds the lane with ``eco/saturate.patch``
(clamp at the signed 32-bit limits, a sticky overflow flag on ``drn_spare``)
applied to a copy of the RTL. The trial was placed with the flow of commit
9016dfe and then taken through the tree and global route with the flow of
commit d173a4d, beside the baseline of the same stages:

=============================  ==========  ==========
figure                         baseline    trial
=============================  ==========  ==========
sum registers, placed          134.7 ps    86.5 ps
memory leg, placed             223.4 ps    138.1 ps
sum registers, global route    200.1 ps    200.0 ps
memory leg, global route       293.1 ps    260.0 ps
cells after synthesis          46,550      46,947
=============================  ==========  ==========

At placement, where nothing repairs these paths, the clamp costs 48 ps on
the sum registers and 85 ps on the memory leg, most of it a select that
one buffer fans out to 31 loads. With the flow's margin after the tree,
repair recovers it, and the trial reaches global route with the same margin
as the baseline. The trial was not routed.

Open
----

The routed lane keeps 183.7 ps against 200 ps. Three attempts have now
missed it: the structural changes of runs ``a`` to ``e``, the flow margin
(``lane_08``) and the delayed clock branch (``lane_09``). The next step is two
more buffers on the sum registers' branch, which the tree left 24 ps ahead
of the select registers, and a flow margin of 230 ps to cover what routing
takes back.
