..
   ----------------------------------------------------------------------------
   check_route_bad.rst  Route check on a damaged copy of the flow's results
   ----------------------------------------------------------------------------

=======================================
Run check_route_bad: route check failing
=======================================

1. Purpose
==========

``tests/check_route.py`` is the CI check of the routed layout. It must fail on negative slack,
a router violation or an unrouted net that ``signoff/pending`` does not list. It was run on a
copy of the results of a clean build (commit 7f2b673) in which the final log was edited to
read -0.120 ns of setup slack at ss and 3 router violations, and the routing of net
``_000001_`` was removed from the final DEF.

2. Result
=========

The check failed with exit 1, as the lines below show. On the unedited results of the same
build every item passed.

.. code-block:: text

   FAIL  route_setup     ss setup WNS -0.120 ns, TNS 0.00 ns
   FAIL  route_drc       router check 3 violations
   FAIL  route_unrouted  1 unrouted nets, such as _000001_
   route check: 3 failed, 0 listed as open

The slack and violation figures above were written into the copy by hand,
and the check reports no area or overflow. The row of this run therefore
holds none of them.
