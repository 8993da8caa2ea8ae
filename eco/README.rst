..
   ===========================================================================
   README.rst : kept ECO and metal-only change scripts
   ===========================================================================

========================================
ECO and metal-only changes of 1.1 and 2.1
========================================

The releases since 3.0 are laid out from their sources, and no ECO or
metal-only change serves them (flow/eco.tcl is the timing ECO stage of every
layout, not a change of function). The scripts, patches and sign-off
configurations of the two releases that were made as changes on a routed
layout are kept here as they stood at their release commits. Neither make
nor CI reads this folder. Each runs from a checkout of its commit, where
the files stand at the paths given below.

.. table:: Kept changes

   =============  ========  ===========================================  ==========================
   Folder         Commit    Change                                       Run at the commit
   =============  ========  ===========================================  ==========================
   release_1_1    6db514f   RES_POWER by a functional ECO on the routed  ``make signoff`` then
                            release 1.0 layout (cone copy, base layers)  ``make eco-handoff``
   release_2_1    3c54af4   RES_POWER[31] VALID by a metal-only change   ``make signoff`` then
                            on the routed release 2.0 layout (M1 to M7)  ``make metal-handoff``
   =============  ========  ===========================================  ==========================

In each folder, the make include stands at the top (eco.mk, metal.mk), the
RTL patch beside it (at the commit under eco/), the scripts under flow/ and
the sign-off configurations under signoff/, as at the commit. The
metal-only change of 2.1 also takes flow/eco_cones.py, flow/eco_frozen.py
and flow/eco_function.tcl, which are the same files as those of
release_1_1, and its failing case stands under tests/cases/eco_spare_used.
