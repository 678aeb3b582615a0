Run 13: area baseline and recovery
==================================

Baseline
--------

Release 1.0 synthesizes to 71,948 standard cells against the plan's 31,300, and its die grew to 2,686 um to
keep 53% utilization. Before any change, each unit was synthesized alone and the block as a whole, with the
block's synthesis script at the slow corner, by ``make unit-size`` on the RTL of release 1.0 (commit
``5d8e9c3``, whose RTL is that of ``ba2b6af``). A unit alone has its clock on its own clock port and no port
budgets. Cells and area are standard cells only, without the SRAM macros.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Cells alone
     - Area alone (um2)
   * - register interface
     - 1,500
     - 1,230
     - 21,066
   * - core control and input stage
     - 700
     - 687 and 383
     - 16,018 and 10,086
   * - pilot classifier
     - 1,500
     - 2,211
     - 33,516
   * - derotator
     -
     - 3,335
     - 40,771
   * - CPE estimator
     - 3,000
     - 3,704
     - 50,436
   * - phase tracker
     - 2,500
     - 4,178
     - 53,858
   * - kernel estimator
     - 6,000
     - 7,826
     - 117,142
   * - kernel solver
     - 4,500
     - 18,604
     - 226,441
   * - coefficient rotator
     - 3,500
     - 10,355
     - 117,349
   * - symbol buffer
     - 1,500
     - 1,896
     - 44,948
   * - deconvolution filter
     - 6,500
     - 16,271
     - 209,448
   * - sum of the units
     - 31,300
     - 70,680
     - 941,079
   * - whole block
     -
     - 71,948
     - 951,533

The solver, the filter and the rotator hold 45,230 cells, 64% of the block. Power at the sustained
workload was 34.7 mW in run 10 (sign-off power, routed layout of release 1.0).
