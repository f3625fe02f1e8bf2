Hand-off checksums
==================

Each release keeps the checksum lists of its hand-off packages here, two for releases 1.0 and 1.1 and four from release 1.2 on, and those of the release candidates' record runs. They are generated, not written: ``make handoff`` writes build/handoff/base/SHA256SUMS for the base revision and build/handoff/eco/SHA256SUMS for the ECO revision (the ``eco-handoff`` step that ``make handoff`` runs), and from release 1.2 on build/handoff/base-padding/SHA256SUMS and build/handoff/eco-padding/SHA256SUMS for the sets with the padding expander (the ``padding-handoff`` step). The files here are copies of those, taken from a clean build of the release commit.

.. list-table::
   :header-rows: 1

   * - File
     - Release
     - Commit
     - Build
   * - ``release-1.0-base.SHA256SUMS``
     - 1.0, base revision
     - 1cae452
     - run 025, a clean ``make signoff`` of that commit; the list's own SHA-256 begins 6220832b1eebc013
   * - ``release-1.0-eco.SHA256SUMS``
     - 1.0, ECO revision
     - 1cae452
     - the same run; the list's own SHA-256 begins 1912adf59b73366f
   * - ``release-1.1-base.SHA256SUMS``
     - 1.1, base revision
     - fe7c570
     - release run 031, a clean ``make signoff`` with the release bars of that commit; equal to record run 030's list of commit 7905b86; the list's own SHA-256 begins b02128457d4e7559
   * - ``release-1.1-eco.SHA256SUMS``
     - 1.1, ECO revision
     - fe7c570
     - the same runs; the list's own SHA-256 begins 84c30dd25bbb6f41
   * - ``release-1.2-base.SHA256SUMS``
     - 1.2, base set
     - 049a222
     - release run 035, a clean ``make signoff`` with the release bars of that commit; equal to record run 034's list of commit 2e838a8; the list's own SHA-256 begins 29ec2780c64c8d7f
   * - ``release-1.2-eco.SHA256SUMS``
     - 1.2, ECO set
     - 049a222
     - the same runs; the list's own SHA-256 begins 58021f748beedfe3
   * - ``release-1.2-base-padding.SHA256SUMS``
     - 1.2, base set with padding
     - 049a222
     - the same runs; the list's own SHA-256 begins 8d8929a98aec6d9d
   * - ``release-1.2-eco-padding.SHA256SUMS``
     - 1.2, ECO set with padding
     - 049a222
     - the same runs; the list's own SHA-256 begins 891e3bd3e3c3196a
   * - ``4045221-base.SHA256SUMS``
     - commit 4045221, base revision, first named release 1.1 and replaced by commit fe7c570
     - 4045221
     - release run 029 of that commit; equal to record run 028's list of commit 068318f; the list's own SHA-256 begins c02a9561e0e8ecca
   * - ``4045221-eco.SHA256SUMS``
     - commit 4045221, ECO revision
     - 4045221
     - the same runs; the list's own SHA-256 begins 3f44488dc4400295
   * - ``2e838a8-base.SHA256SUMS``
     - release 1.2 candidate, base set (equal to release 1.2's)
     - 2e838a8
     - record run 034, a clean ``make signoff`` with ``--record`` of that commit; equal to the working tree's build of run 032 and 033; the list's own SHA-256 begins 29ec2780c64c8d7f
   * - ``2e838a8-eco.SHA256SUMS``
     - release 1.2 candidate, ECO set
     - 2e838a8
     - the same runs; the list's own SHA-256 begins 58021f748beedfe3
   * - ``2e838a8-base-padding.SHA256SUMS``
     - release 1.2 candidate, base set with padding
     - 2e838a8
     - the same runs; the list's own SHA-256 begins 8d8929a98aec6d9d
   * - ``2e838a8-eco-padding.SHA256SUMS``
     - release 1.2 candidate, ECO set with padding
     - 2e838a8
     - the same runs; the list's own SHA-256 begins 891e3bd3e3c3196a
   * - ``2a60ef5-base.SHA256SUMS``
     - release 1.3 candidate, base set
     - 2a60ef5
     - record run 036, a clean build of that commit (``make signoff``'s layout, ECO, padding and hand-off steps from an empty build folder, then the sign-off with ``--record``); the slice's and the expander's files are release 1.2's, and the top's seven files differ; the list's own SHA-256 begins 4c1dae8525eccb10
   * - ``2a60ef5-eco.SHA256SUMS``
     - release 1.3 candidate, ECO set
     - 2a60ef5
     - the same run; the list's own SHA-256 begins f56675e139fe26c4
   * - ``2a60ef5-base-padding.SHA256SUMS``
     - release 1.3 candidate, base set with padding
     - 2a60ef5
     - the same run; the list's own SHA-256 begins d2d57ce939c50aac
   * - ``2a60ef5-eco-padding.SHA256SUMS``
     - release 1.3 candidate, ECO set with padding
     - 2a60ef5
     - the same run; the list's own SHA-256 begins 0d429672c0049bbd

To compare a rebuild, run ``sha256sum -c`` on the list in the revision's folder under build/handoff/. Every line must say OK. Every constraint file in the lists of releases 1.1 and 1.2 and of commit 2a60ef5 is byte for byte release 1.0's.
