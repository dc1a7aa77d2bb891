The slices' area changes at the release's synthesis settings
=============================================================

The specification's table of the three area changes to the slices of
release 1.2 gave -249, -1,337 and -137 um2 a slice. Those figures were
measured while the changes were made, before synthesis was set for area
with four tries, and they repeat exactly with release 1.1's settings (no
options, and the flop without ``Q_N`` barred): 1,119,514, 1,103,605,
1,018,048 and 1,009,259 um2 for the 64 slices. We measured them again with
the settings that build releases 1.2 and 1.3.

Method
------

Commit f17741e made the three changes together. Its diff was split by hand
into four RTL states: S0 is the RTL before it, S1 adds the 3-bit shift field
(the package, the register block and the slice's port width), S2 adds the
start of the integral through the integral's adder, and S3 adds the shared
ring read. Applying the three parts in turn gives f17741e's files exactly.
Each state passed the twelve locked runs and the cases ``ring``, ``shift``,
``extremes`` and ``catchup`` in the simulator with the claim checks bound
in. A copy of S2 without the start's carry-in failed ``baseline`` and
``workload`` with 40 wrong words each, so the runs do read the state's files.

Each state was synthesized as the flow does, with the settings of
``tools/flow.mk`` (set for area, high effort, four tries)::

    make BUILD=build/sN THREADS=4 RTL_FILES="<the state's files>" build/sN/synth/evp.v

Each took about three minutes. All 64 slice instances of a netlist are the
same, and the figures are the slice row of the synthesis's cell counts. S3
gives record 021's figures exactly (slices 991,270 um2, block 1,598,269 um2).

Results
-------

=====  ==================  =================  =========  ===========  ===========
state  slice logic, flops  64 slices (um2)    one slice  change       block (um2)
=====  ==================  =================  =========  ===========  ===========
S0     80,384, 8,256       1,093,212          17,081.44               1,699,040
S1     77,440, 8,256       1,063,589          16,618.58  -462.86      1,668,367
S2     68,800, 8,256       984,714            15,386.15  -1,232.43    1,592,990
S3     70,272, 8,256       991,270            15,488.59  +102.44      1,598,269
=====  ==================  =================  =========  ===========  ===========

The three changes together save 1,593 um2 a slice (101,943 um2, 9.3 % of
the slices). Made alone on S0, the start change gives -1,144 um2 a slice
and the shared ring read -45 um2, so the order moves each figure by up to
about 150 um2. The shared ring read saves nothing that synthesis resolves:
its figure lies within the spread between the four tries of one RTL, 0.2 to
1.6 % of a slice by synthesis's own rating, which may not be area alone.

The shift field still takes 10 flops out: one in the register block and
nine configuration copies at the top level. The register block's area rose
by 40 um2 all the same. Units whose RTL did not change (peak search, gather,
correction) moved by up to about 1,100 um2 between the states, which is the
spread of synthesis with the order of gates, and is in the block totals.

Not checked: no layout, timing or sign-off was run on the states S0 to S2.
The figures in the commit message of f17741e, in record 020 and in the design
review's finding A9 are release 1.1's and were left as they are.
