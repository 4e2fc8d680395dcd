CI time of release 2.0
======================

``.ci/run`` ran with an empty home folder on a clean clone of each commit
below, on an otherwise idle machine.

- Commit 5201df9: the eight-lane group stopped at its early sign-off of the
  top (``dpd8-early``, 7 steps passed, 1 failed). The top's sign-off
  configuration had just been changed to take the tile's abstract, GDS and
  models from the tile's hand-off views, which CI built only in its last
  step, so the sign-off's export found no abstract with the tile's supply
  pins. The run was stopped while the four-lane group was still routing.
- Commit bca7187 writes the tile's hand-off views in CI's views step. There
  ``.ci/run`` passed 53 of 53 steps in 1,857 s (31.0 minutes): the four-lane
  group 39 of 39 in 1,854 s of steps, which set the time, and the eight-lane
  group 14 of 14 in 1,089 s beside it, its new step ``dpd8-handoff`` (the
  tile's hand-off views and constraints against its database) in 12 s.
