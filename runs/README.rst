==========================================================
EQIC runs
==========================================================

``runs.csv`` holds one row for each run of the layout: the stage it
reached, setup WNS, TNS and hold WNS in ns, the global route overflow in
tracks, the router's marker count and the cell area in um2. Each run that
decided something has a record here, failed runs too.

The commit column gives the commit checked out when the run started.
The runs place-01 to route-06 were made while their layout scripts were
still being written in the working tree, and those scripts were
committed afterwards: the placement scripts in 1b7fd26 and the clock
tree, routing and ECO scripts in e312a7d and 5ae399e. The rebuild of
every stage from a clean checkout is recorded in ``signoff-clean.rst``.

The runs route-08 to route-14 were made from the working tree of the
commit named, with the change that each record lists not yet committed;
it was committed after the run that judged it. The stage column names
what the figures are: ``grt`` the end of global routing (overflow only),
``eco`` the flow's own extraction after the ECO, ``signoff-slack``
sign-off's slack and electrical checks alone on the layout after the
ECO, ``signoff-rtl`` its rtl and electrical checks alone,
``signoff-drc`` its DRC and routing checks, ``signoff-layout`` its
layout, deck and timing checks, ``signoff-lock`` its lock, design and
bench checks alone, ``signoff`` a whole sign-off run, and ``account``
an account of the RTL with no layout. An empty cell was not measured.

The trials route-17a to route-17g of release 1.1 are recorded in
``route-17.rst``. Route-17c ran from the working tree with its change not
yet committed, and the commit named is the one that committed it after
the run; route-17f ran from the working tree of 3047b69 with tap memory 2
moved, a change that was dropped and never committed.

The runs of release 1.3 add two stages: ``metal`` is the flow's own
timing after the metal-only stage, and ``bench`` sign-off's design and
bench checks alone. In the rows of release 1.3 the overflow column holds
a fresh global route of the finished database (``make route-overflow``),
which gives 63 tracks on the release 1.2 database whose own run ended
with 71; the trials metal-01 to metal-05 are recorded in
``metal-06.rst`` without rows, since their figures were not all kept.

``signoff.csv`` holds the main figures of the last recorded sign-off run
of each configuration (``eqic`` for release 1.2, ``eqic-eco`` for
release 1.3), which the sign-off command compares each later run with.
