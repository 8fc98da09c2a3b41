ECO patches
===========

A change to a routed design is kept here as patches, so that ``rtl/`` and
``tb/`` stay the sources of that design and ``make`` rebuilds it as it was
signed off. Each patch is made with ``diff -u`` from the project's root and
named ``*.patch``.

``make eco-sources`` copies ``rtl/`` and ``tb/`` to ``build/eco/src`` and
applies every patch to the copy with ``patch -p1``, in the order of their
names. The ECO's design description (``designs/cdec_top_eco.json``) and its
sign-off configuration (``signoff/cdec_top_eco.toml``) read that copy, and
the ECO stage synthesizes it (``make cdec_top_eco-layout``). With no patch
here the copy equals ``rtl/`` and ``tb/``, and the ECO stage, its sign-off
(``make signoff-cdec_top-eco``) and its bench run (``make eco-bench``) stop
at once, since there is no change to build.

Release 2.1's patches, which set the version field of ``IDCODE`` to 0x2 on
release 2.0's top, were kept here until main's RTL moved on to release 3.0
with a later version (0x3). Release 2.1 is rebuilt from its own commit
(5592783), where they stand.

From release 2.0 the ECO stage builds a change from the spare cells of the
routed top alone (specification, section "Spare cells"). It takes the
changed register inputs from the new synthesis, joins each old input net with
a term of existing nets by one or two spare gates of the nearest group within
reach, and routes again only the nets that the change touches
(``scripts/eco_spares.py``, ``flow/cdec_top_eco/eco.tcl``). No cell is
added, removed, resized or moved.

Release 1.1's change, the error counter's hold at 255, was kept here until
release 2.0 took it into the RTL and the testbench (run record "Release 1.1
ECO of the top").
