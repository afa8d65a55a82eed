=================================================
r58: first clean-clone release attempt of 2.4
=================================================

``make signoff`` from a clean clone of commit b11ae97 with an empty HOME.
Release 2.3's part ran as in run r53: the flow rebuilt its layout byte for
byte, and sign-off gave::

    SIGNOFF OPEN teignmouth_hdr_165 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

and the project's steps passed but ``check-supply``, on its ``tool:`` row,
as in run r53.

The ECO's sign-off then started without the patched RTL's synthesis.
``eco2-signoff`` depended on the ECO's layout only, and a clean build
makes no synthesis for the layout, which starts from release 2.3's
database. Sign-off's equiv reported::

    error run: files.synth: there is no file build/teignmouth_hdr_165_eco2/synth.v [open: tool: sign-off's equiv leaves one of 10,954 registers undecided ...]

The check could not run, and the pending row written for its undecided
register would have shown it as open. The run was stopped 55 minutes in,
during the ECO's sign-off. Commit 4da9afd makes ``eco2-signoff`` depend
on ``build/teignmouth_hdr_165_eco2/synth.v`` as well, and the release
run (r59) starts from it. The pending row for equiv names the undecided
register, which r59's report must show again.
