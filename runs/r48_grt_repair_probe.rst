The global-route repair's buffers at the eight-lane top
=====================================================

Release 2.0's top ``almach_dpd8`` held 15,275 buffers named ``load_slew`` by
the router's design repair after global route, on 13,500 to 13,700 nets in
every try (run r39, *Cells by origin*). Run r48 finds which limit asks for
them.

The stage's log
---------------

The repair of release 2.0's global-route stage (``5_1_grt.log`` of the
release build) reports::

    [INFO RSZ-9914] 1698 nets meet their limits too narrowly for what routing may add.
    [INFO RSZ-0037] Found 1670 long wires.
    [INFO RSZ-9972] Found 14354 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 17573 buffers in 16407 nets.
    [WARNING RSZ-9976] Among hardened blocks, switching neighbours may throw wires with edges over 71.263. ...

The message of RSZ-9972 belongs to the router's cures of nets that switching
neighbours may throw (its ``set_signoff_parts -noise_cures``), which it keeps
on without a sign-off aim for resets, inputs of blocks and wires over
hardened blocks. The flow sets no aim.

Probe
-----

``tools/dpd8_repair_probe.tcl`` loads the release's tree-stage database
(``4_cts.odb``) with the slow libraries and the tile's slow model, routes it
globally with the flow's layers and adjustments, records every signal net's
driver, loads, whether it enters a tile or its pins lie across one, and the
slew at each load, checks slew, capacitance and fanout against the
libraries' and constraints' limits, and then runs ``repair_design -verbose``
as the stage does. It skips the stage's first route and tree evening, so its
counts are close to, not equal to, the stage's. Two runs, four threads each:

====================================  ================  ================
                                      Cures on          ``-noise_cures 0``
                                      (default)
====================================  ================  ================
Slew, capacitance and fanout          0                 0
violations before the repair
Nets found to need sharper edges      14,227            0
Buffers inserted                      17,042            0
Nets of earlier drivers buffered      13,413            0
Violations after the repair           0                 0
====================================  ================  ================

Of the 13,413 buffered nets (13,278 with a record before the repair), 2,629
enter a tile and 3,024 have pins on both sides of one; 10,253 do neither.
Their worst slew at a load before the repair was 0 to 184 ps, median 76.1
ps: 8,570 above 71.263 ps, 1,769 above 100 ps, none above 200 ps, against
the libraries' limit of 320 ps (``default_max_transition`` and every pin of
the ASAP7 cells, and 320 ps on every input of the tile's model). No net
broke a limit of the design before the repair.

Sample nets, global route at SS, before and after the default repair:

=====================================  =====  =========================  =============  ======================================
Net (driver)                           Loads  Global route               Slew before    After
=====================================  =====  =========================  =============  ======================================
``_08658_`` (tile 7 ``sum_re[41]``)    1      39.3 um: M2 22.8, M3 9.7,  62.9 ps        one BUFx2; 28.0 ps into it, 40.4 ps
                                              M4 5.7, M5 1.1                            at the load
``_00506_`` (scalar unit register      2      30.2 um: M3 1.1, M5 9.1,   97.6 ps        one BUFx2; 22.7 ps, 50.6 ps at the
``low_re3[2]``)                               M6 6.8, M7 13.1                           loads
``net734`` (``rebuffer734``)           3      79.8 um: M2 33.6, M3       94.3 ps        three BUFx2 in a chain; 37.5, 28.4,
                                              23.9, M4 16.5, M5 5.7                     33.6 ps, 30.3 ps at the loads
``_06024_`` (vector store register     5      33.1 um: M3 3.4, M4 10.8,  110.0 ps       one BUFx2 for four loads; 37.0 ps at
``q_rdata[5]``)                               M6 1.7, M7 17.1                           the fifth, 42.7 ps at the others
``_09827_`` (``_39610_``)              1      15.4 um: M2 6.8, M4 8.6    45.3 ps        one BUFx2; 16.0 ps, 29.3 ps at the load
=====================================  =====  =========================  =============  ======================================

Cause
-----

The buffers answer the router's own goal of sharper edges against
crosstalk, applied to nets into or over hardened blocks and, in a top among
eight tiles and seven SRAMs, to most of its nets. No limit of the design
asks for them: before the repair no net breaks the libraries' slew limit of
320 ps, a capacitance or a fanout limit, and the sign-off times coupling as
grounded capacitance without a noise check. The neighbouring messages are
not the cause: with the cures off the same repair finds no long wire and no
net too narrowly within its limits to buffer (0 buffers).

Fix
---

``tools/top8_repair_settings.tcl``, sourced before the first global
placement (``PRE_GLOBAL_PLACE_SKIP_IO_TCL``), sets ``set_signoff_parts
-noise_cures 0``, which the database keeps for every later stage. The
repairs stay on: ``repair_design`` buffers every net that breaks a slew,
capacitance, fanout or wire-length limit, and ``repair_timing`` buffers and
sizes for setup and hold. The layout with the fix is run r49.
