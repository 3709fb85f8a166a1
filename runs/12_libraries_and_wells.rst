Corner libraries and the top's wells
====================================

Two findings of the second top pass were read from the files themselves
before any new run: which fast-corner library the flow times against, and
what the sign-off LVS reads inside the partitions of the merged GDS.

Fast-corner library
-------------------

The flow's logs warn about the fast SIMPLE RVT library under its newer date:

.. code-block:: text

   [WARNING STA-1111] cell asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/HAxp5_ASAP7_75t_R A -> SN
   timing group combinational not found in cell asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120/HAxp5_ASAP7_75t_R.

The flow opens ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz``, the same
name that the sign-off timing scripts list for FF. In the kit that name is a
link to the 250407 file, and the file's own library name is the 250407 one:

.. code-block:: text

   asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz -> asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407.lib.gz
   md5 4b8c0cc1231498f0c7d6d653d344120f  (both names)
   library (asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407) {

So the flow, the partition's views and sign-off already read the same bytes
at every corner, and no repair changes with it. The only reader that picked
a file by directory order was the flat timing script, which globs the FF
names of both dates; it now sorts the names and takes the earlier one, as
sign-off does, which is again the same file. The one difference that
sign-off makes is its own copy of the SEQ libraries without the ``when``
conditions on the clock gates' arcs; the flow leaves ``scan_en`` and
``test_mode`` free, so its clock gates pass the clock without that change.

Wells in the merged top
-----------------------

The top's sign-off run reported 1,600 n-wells without a tap, all inside the
partitions (the first at x 329.751 um, in ``u_part1``), while the partition's
own run found every n-well of the same GDS tapped. The merged GDS and the
partition's GDS of that run (their sha256 sums equal those in the sign-off
reports) were read with KLayout's Python module:

- The merged top holds 228 cells. Each of the four ``pfd_part`` instances
  holds the partition's 534,032 instances under the same names and
  transforms, with its 2,494 ``TAPCELL_ASAP7_75t_L``. The top places 6,363
  ``TAPCELL_ASAP7_75t_R`` of its own. Only the partition's via cells were
  renamed (``pfd_part_VIA_*``), as the merge intends. No standard cell or tap
  was renamed, copied or flattened.
- Both tap cells in the merged GDS equal the kit's GDS layer for layer. The
  L and R taps differ only on the LVT layer (98/0).
- The reported point is local (96.471, 36.72) in ``u_part1``, the centre of
  an n-well strip 0 to 192.942 um wide that carries 9 taps, in the merged
  GDS and in the partition's GDS alike.
- An XOR of the partition's GDS, moved to ``u_part1``, against the merged GDS
  inside that instance is empty on every front-end layer (1/0, 2/0, 7/0,
  10/0 to 18/0, 88/0, 98/0).
- Counted on the merged die, every one of the 3,210 n-wells touches a tap:
  1,948 inside the partitions (4 x 487, by their L taps) and 1,262 outside
  (by the top's R taps). No n-well crosses a partition's edge.

The GDS is therefore right and the merge is left as it is. The report's
note says that ``pfd_part`` is traced to its pins and not checked inside,
yet the check reports n-wells inside it, 400 of each copy's 487; which 87 it
leaves out was not found, since that would mean reading into the check
itself. The pending row keeps the reason 'tool:' with this evidence.
