Macro power in the drop analysis
================================

The plan, the integration notes and the README said that the drop analysis
assumes the specification's 6 mW per ``fakeram_256x128`` and 3 mW per
``fakeregfile_128x64``. The limits give these figures as ``macro_mw``, and
sign-off's power check adds ``macro_mw`` to each instance of the macro on
top of the macro's own power from its typical Liberty. The partitions'
totals, and through them the top's, therefore carry more macro power than
the documents said. Nothing was run again. ``make macro-power``
(``scripts/macro_power.py``) reads each sign-off run's
``power/instances.tsv`` of C1, rebuilds the run's total and its
``macro_power_mw`` from it and the limits, and gives the same total with the
specification's figure alone for each macro. At the top each partition is an
instance with the power of its own run, which is how the check counts it::

    PASS ingress: 22.873 mW as carried (sign-off power_mw 22.873), macros 17.148 mW (macro_power_mw 17.148), other cells 5.725 mW; 17.725 mW with the specification's macro figures
      2 fakeram_256x128: Liberty 2.574 mW each (mean) + macro_mw 6.0 = 8.574 mW carried, 6.0 mW at the specification's figure
    PASS crossbar: 142.703 mW as carried (sign-off power_mw 142.703), macros 127.678 mW (macro_power_mw 127.678), other cells 15.025 mW; 63.025 mW with the specification's macro figures
      16 fakeregfile_128x64: Liberty 4.980 mW each (mean) + macro_mw 3.0 = 7.980 mW carried, 3.0 mW at the specification's figure
    PASS eider_xbar: 240.666 mW as carried (sign-off power_mw 240.666), macros 234.194 mW (macro_power_mw 234.194), other cells 6.472 mW; 140.396 mW with the specification's macro figures
      1 crossbar: 142.703 mW carried (its own run), 63.025 mW at the specification's figures
      4 ingress: 22.873 mW carried (its own run), 17.725 mW at the specification's figures
    PASS eider_xbar_eco: 240.702 mW as carried (sign-off power_mw 240.702), macros 234.194 mW (macro_power_mw 234.194), other cells 6.508 mW; 140.432 mW with the specification's macro figures
      1 crossbar: 142.703 mW carried (its own run), 63.025 mW at the specification's figures
      4 ingress: 22.873 mW carried (its own run), 17.725 mW at the specification's figures

Every rebuilt total meets sign-off's own ``power_mw`` and ``macro_power_mw``
to within 1e-11 mW, so the check adds ``macro_mw`` as read here. Most of a
macro's Liberty power is internal power (2.43 of 2.57 mW for the
``fakeram_256x128``, 4.84 of 4.98 mW for the ``fakeregfile_128x64``), with
0.13 mW of leakage each.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Macros as carried
     - Power as carried
     - Power at the specification's macro figures
   * - ``ingress``, each copy
     - 17.15 mW (8.57 a macro)
     - 22.87 mW
     - 17.72 mW
   * - ``crossbar``
     - 127.68 mW (7.98 a macro)
     - 142.70 mW
     - 63.03 mW
   * - ``eider_xbar``, base
     - 234.19 mW (partitions)
     - 240.67 mW
     - 140.40 mW
   * - ``eider_xbar``, ECO
     - 234.19 mW (partitions)
     - 240.70 mW
     - 140.43 mW

The analysis carries 1.43 times the specification's figure for each
``fakeram_256x128`` and 2.66 times for each ``fakeregfile_128x64``, so every
drop of C1 was taken at more current than the specification assumes. The
limits and ``macro_mw`` stay as they are. The documents now state the macro
power that the analysis carries, and the integration notes give both slice
figures and the one that the chip budgets.

``make macro-power-case`` runs the script on a partition whose report leaves
its macro's adder out of the total and on a top with a line that is no
number, and passes only when both fail::

    FAIL block: 3.500 mW as carried (sign-off power_mw 1.500), macros 3.000 mW (macro_power_mw 1.000), other cells 0.500 mW; 2.500 mW with the specification's macro figures
    FAIL top: unparsed line 3 of tests/cases/macro_power_bad/top/power/instances.tsv: u_block	block	0.0	0.0	0.0	not-a-number

Not checked
-----------

* Both figures rest on the kit's typical-only memory views and on
  standard-cell power from one workload's activity at TT. No other corner or
  activity was run.
* The drops were not computed again at the specification's macro figures.
  They would be lower, because every current would be lower.
