Functional ECO patches
======================

A patch here states a change to the RTL of a frozen, routed release, which
``make eco`` then makes by a scripted edit of the partition's routed
database (``flow/eco/``) rather than by a new layout. With no patch here
there is no ECO, and ``make eco`` stops with a message.

Release 1.1 was built so, from two patches that release 2.0 took into
``rtl/``; they are kept in ``tests/cases/frozen_rtl``, where the bad cases
of the bench sweeps take them out again. Release 1.1 and its ECO, with the
sign-off configurations of its ECO levels, are rebuilt from commit
``4483553`` (README, Releases).
