Runs
====

Every run that decided something, in order. Figures are from the flow's own reports
at the last stage reached: setup at the slow corner, hold at the fast corner, with
ideal clocks before the clock tree. Overflow needs global routing and the DRC count
detailed routing, which no run has finished yet.

=============  =======  ============  ========  ========  =========  ========  ====  =========  =====  =========
Run            Commit   Stage         WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC   Die (um2)  Util.  Instances
=============  =======  ============  ========  ========  =========  ========  ====  =========  =====  =========
trial-s8       c1efee3  placement     -12.2     -47.7     -13.6      n/a       n/a   64,342     57.1%  116,222
place-s6       b3cb713  placement     +22.1     0         -3,702     n/a       n/a   61,458     57.0%  102,385
place-main     78ed92a  placement     +63.5     0         -19.2      n/a       n/a   61,458     56.9%  102,307
ci-place       ae6554a  placement     -15.9     -19.9     -13.7      n/a       n/a   61,458     57.0%  102,359
route-trial    78ed92a  global route  +11.8     0         -36.3      464       n/a   61,458     57.9%  105,709
grt-columns    ec75b20  global route  +11.5     0         +15.0      9,741     n/a   60,197     57.3%  98,438
=============  =======  ============  ========  ========  =========  ========  ====  =========  =====  =========

The route trial and ``grt-columns`` were stopped in global routing. Their overflow
is the number of congested gcells at the 25th and the 5th extra iteration, and
their setup and hold figures are after the tree and repair (``route-trial.rst``,
``grt-columns.rst``).

Records: ``trial-s8.rst``, ``place-s6.rst``, ``place-main.rst``, ``ci-place.rst``,
``route-trial.rst`` and ``grt-columns.rst``. The layout picture of the main placement is in
``place-main/``, drawn by ``scripts/layout_picture.py``.
