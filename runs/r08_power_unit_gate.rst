r08: standard-cell power at the three loads
===========================================

The project's power check reads switching activity from gate-level runs of
the bench (fullload, halfload, idle) and reports standard-cell power at the
typical corner on the routed layout, with extracted parasitics.

On the routed layout of r06, before the datapath unit gate, the check failed::

    FIGURE power_halfload_pct 61.4
    FIGURE power_idle_pct 17.3

Most of the idle power was the clock tree below the root (2.71 of 3.61 mW),
which toggled although every stage gate at its leaves was closed. The line
buffers' pipelines, the weight generators and the lanes now sit behind one
unit gate that the scheduler opens from each column issue until the column
has left the lanes (commit 6783ab7). On the routed layout of r07::

    test=fullload: 99.1% of pins annotated, standard cells 21.236 mW
    test=halfload: 99.1% of pins annotated, standard cells 12.399 mW
    test=idle: 99.1% of pins annotated, standard cells 2.198 mW
    FIGURE power_halfload_pct 58.4
    FIGURE power_idle_pct 10.4
    PASS power check: idle and half load within their shares of full load

============  =========  =========
Load          r06        r07
============  =========  =========
idle          17.3%      10.4%
half load     61.4%      58.4%
============  =========  =========

Half load stays close to its limit because a row at half load takes the same
energy as at full load; only the idle share can fall further.
