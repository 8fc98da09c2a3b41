Views rebuilt from unchanged inputs
===================================

The flow's GDS writer puts its write time into the library header and into
every structure header, so a level rebuilt from unchanged inputs used to give
a GDS that differed from the one its sign-off had judged, and the top's third
sign-off run failed ``levels`` on exactly that. The final stage now clears
those dates (``scripts/gds_fixed_dates.py``, which stops on a record it cannot
parse and was seen to do so on a file of zeros). The DEF, netlist, SPEF, LEF
and Liberty views carry no date.

Both levels were then built three times at commit e19785b, on 8 threads:
in the working build, in a fresh clone with an empty build folder by
``make signoff`` (the release run), and in a second fresh clone with an empty
build folder by ``make cdec_slice-final cdec_slice-abstract cdec_top-final``
(480 s). The first 16 digits of each file's SHA-256 are::

    level       view            release run       second clone      working build
    cdec_slice  6_final.gds     67f62970c1a56644  67f62970c1a56644  67f62970c1a56644
    cdec_slice  6_final.def     7a6a8ae7ad11626b  7a6a8ae7ad11626b  7a6a8ae7ad11626b
    cdec_slice  6_final.v       12761cb23231d9ae  12761cb23231d9ae  12761cb23231d9ae
    cdec_slice  6_final.spef    3cf4f1087eeb51ff  3cf4f1087eeb51ff  3cf4f1087eeb51ff
    cdec_top    6_final.gds     42c6fa60804013c8  42c6fa60804013c8  42c6fa60804013c8
    cdec_top    6_final.def     ca7f92da342da934  ca7f92da342da934  ca7f92da342da934
    cdec_top    6_final.v       661ac05a0caf5344  661ac05a0caf5344  661ac05a0caf5344
    cdec_top    6_final.spef    b49993a20040f392  b49993a20040f392  b49993a20040f392

The slice's database, LEF and three Liberty views matched as well. Every view
of both levels is the same file in all three builds, so the sign-off runs of
the working build judged the very GDS that a clean checkout makes. Runs at 4
and at 8 threads also gave the same slice at global route (same slack and
area), but only 8 threads, the Makefile's setting, was compared view by view.
