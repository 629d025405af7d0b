023 Variances of three-basis fits against a double-precision reference
======================================================================

``make numerics`` (``tests/numerics``) fits three-basis rays with the model's ``fit_ray`` over six views, each view starting from the previous view's ``next_start``, and compares every variance with (F\ :sup:`−1`)\ :sub:`kk` / ln² 2 computed in double precision from the plan's Function formulas at the coefficients that leave with the ray. A variance passes when its relative error is at most 2\ :sup:`−9` + κ · 2\ :sup:`−21`, with κ the condition number of that F (plan, Accuracy of the variances). The test also requires variance codes other than 0 and 0xFFFF, no failed ray whose F is positive definite, and, for the two single pixels, a Newton decrement below 0.1 at the final coefficients. The basis is a water, bone and iodine-like table with an edge at 33 keV, at 32 energies from 20 to 113 keV, and every count is the rounded noise-free expected count.

The cases:

- case 1, a thick pixel at 300 counts per sample, started at its own solution (κ about 1.6·10\ :sup:`5`)
- cases 2a and 2b, a well-exposed pixel at 4,000 counts per sample with two sets of counts one count apart, started at their solution
- case 3, a view of 512 pixels with random coefficients, peaks and response gains (seed 1), started from zero and checked from view 3 on

We ran the test on the model before and after the change of the loop numerics (commit 380e57b, plan, Bin stage and Solver), and the loop unit bench on the 342 passes of these cases before and after (``tests/unit/loop/run.sh``, set ``numerics``).

Before
------

On the model of commit 4d62868, which release 4.0 also carries, the test failed every case (2.7 s)::

    case 1 thick pixel, P = 300: 6 views, worst ratio 0.15799 (error 84.201%), kappa 1.149e+04, bound 0.743%, 2 of 6 rays failed or without variances, largest decrement 8.99 (limit 0.1)
      view 0 failed
      view 3 failed
    case 2a well-exposed pixel, P = 4000: 6 views, worst ratio 2.18397 (error 118.397%), kappa 1.173e+04, bound 0.755%, largest decrement 0.0699 (limit 0.1)
    case 2b well-exposed pixel, P = 4000: 6 views, worst ratio 1.36304 (error 36.304%), kappa 1.142e+04, bound 0.740%, largest decrement 0.0497 (limit 0.1)
      view 3: failed 21 (21 with F positive definite), codes 0 or 0xFFFF 21, outside the bound 480, off by more than 20% 130, decrement above 0.1 61  FAIL
      view 4: failed 10 (10 with F positive definite), codes 0 or 0xFFFF 10, outside the bound 482, off by more than 20% 143, decrement above 0.1 70  FAIL
      view 5: failed 37 (37 with F positive definite), codes 0 or 0xFFFF 37, outside the bound 453, off by more than 20% 122, decrement above 0.1 70  FAIL
    NUMERICS FAIL: case 1, 2a, 2b, 3

The thick pixel fails at its own solution, restarts from zero, converges for two views to coefficients far from the solution (decrement 8.99 and 0.54) and fails again. The derivatives shared the block shift of the expected counts and lost 2 to 6 bits, the ratios kept 20 to 22 bits, and the residuals near the solution kept only a few. An F of κ up to 1.6·10\ :sup:`5` cannot keep its smallest eigenvalue with such elements, so its determinant fell to zero or below, or its inverse came out a factor of 2 off.

After
-----

On the merge of commit 380e57b (branch head e8bdbe0) the test passed every case (2.9 to 3.3 s)::

    case 1 thick pixel, P = 300: 6 views, worst ratio 1.00891 (error 0.891%), kappa 1.599e+05, bound 7.819%, largest decrement 0.00678 (limit 0.1)
    case 2a well-exposed pixel, P = 4000: 6 views, worst ratio 1.00087 (error 0.087%), kappa 1.117e+04, bound 0.728%, largest decrement 0.0291 (limit 0.1)
    case 2b well-exposed pixel, P = 4000: 6 views, worst ratio 1.00058 (error 0.058%), kappa 1.12e+04, bound 0.729%, largest decrement 0.0182 (limit 0.1)
    case 3 view of 512 pixels, views 3 to 5: worst ratio 1.00504 (error 0.504%), kappa 3.141e+04, bound 1.693%; largest error 2.354% (bound 9.642%)
    NUMERICS PASS: case 1, 2a, 2b, 3

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (4d62868)
     - After (e8bdbe0)
   * - Case 1: failed views of 6
     - 2 (views 0 and 3)
     - 0
   * - Case 1: worst variance ratio, largest decrement
     - 0.158, 8.99
     - 1.0089 (bound 7.8%), 0.0068
   * - Cases 2a and 2b: worst variance ratio
     - 2.184 and 1.363 (0.654 in 2b's view 4)
     - 1.0009 and 1.0006 (bounds 0.73%)
   * - Case 3, views 3 to 5: failed rays
     - 21, 10, 37, every one with F positive definite
     - 0
   * - Case 3, views 3 to 5: variances outside the bound
     - 480, 482, 453 rays
     - 0
   * - Case 3, views 3 to 5: worst against the bound, largest error
     - no bound held
     - 0.50% against 1.69% (30% of the bound), 2.35% against 9.64%
   * - Case 3, views 3 to 5: decrement above 0.1 (reported, not checked)
     - 61, 70, 70 rays
     - 0
   * - Loop unit bench, set ``numerics`` (342 passes, both simulators)
     - 0 errors (RTL and model of 4d62868)
     - 0 errors (RTL and model of 380e57b)

In views 3 to 5 of case 3, 17 of 1,536 rays use more than a quarter of their bound and none uses more than 30%. Over the rays with κ below 3,000 the largest error is 0.083%, against 2\ :sup:`−9` = 0.195%. The constant that the plan measures on κ, (error − 2\ :sup:`−9`) · 2\ :sup:`21` / κ, is at most 0.23 here.

Planted faults
--------------

``make numerics-fails`` patches copies of the mended model, and the test fails on each (12.6 s for all four):

- release 4.0's loop numerics: cases 1, 2a, 2b and 3
- the residuals never taken six bits higher: cases 2a, 2b and 3
- the variance constant 0.3% high: case 3 only, by its rays of small κ
- every step halved: case 3 only, whose rays from zero have not converged by view 3

The variance bound alone does not catch the Fisher matrix never taken two bits lower (``FISHER_SHIFTS = (25, 25)``), whose largest errors are 3.1% in case 1 (bound 7.8%) and 1.8% in case 3 (bound 2.8%). The check of F's largest element below catches it.

Largest element of F
--------------------

The bound rests on the largest element of F having 22 bits or more (plan, Accuracy of the variances), and since commit 3836dee the test checks that directly. For every checked ray it recomputes the three passes with the model's lane pass, bin stage and solver, requires them to end at ``fit_ray``'s coefficients and failed flag, and requires the largest element of the last pass's F to be at least 2\ :sup:`21`. Each case's summary line gives the smallest bit length seen. The mended model passes at exactly the limit in case 3, where 27 of the 1,536 checked rays have 22 bits (counted by a script outside the test), in 3.2 to 4.7 s::

    case 1 thick pixel, P = 300: 6 views, worst ratio 1.00891 (error 0.891%), kappa 1.599e+05, bound 7.819%, largest decrement 0.00678 (limit 0.1), largest F element 24 bits or more (limit 22)
    case 2a well-exposed pixel, P = 4000: 6 views, worst ratio 1.00087 (error 0.087%), kappa 1.117e+04, bound 0.728%, largest decrement 0.0291 (limit 0.1), largest F element 24 bits or more (limit 22)
    case 2b well-exposed pixel, P = 4000: 6 views, worst ratio 1.00058 (error 0.058%), kappa 1.12e+04, bound 0.729%, largest decrement 0.0182 (limit 0.1), largest F element 24 bits or more (limit 22)
    case 3 view of 512 pixels, views 3 to 5: worst ratio 1.00504 (error 0.504%), kappa 3.141e+04, bound 1.693%; largest error 2.354% (bound 9.642%), largest F element 22 bits or more (limit 22)
    NUMERICS PASS: case 1, 2a, 2b, 3

The new planted fault ``fault_fisher_raise.patch`` sets ``FISHER_SHIFTS = (25, 25)``. The single pixels keep 22 bits under it, so only case 3 fails, with 201 rays at 20 or 21 bits in each of views 3 to 5 (view 3 shown)::

      view 3: failed 0 (0 with F positive definite), codes 0 or 0xFFFF 0, outside the bound 0, off by more than 20% 0, decrement above 0.1 0, largest F element under 22 bits 201  FAIL
    case 3 view of 512 pixels, views 3 to 5: worst ratio 0.98203 (error 1.797%), kappa 5.394e+04, bound 2.767%; largest error 4.311% (bound 9.641%), largest F element 20 bits or more (limit 22)
    NUMERICS FAIL: case 3

Release 4.0's fault now also fails this check in every case (13 to 15 bits), and its patch keeps the bin stage's present arguments so that the recompute can call it. ``make numerics-fails`` catches all five faults in 20.8 s.

What the test does not cover
----------------------------

- The bound grows with κ, so at κ = 1.6·10\ :sup:`5` it allows 7.8%. A variance a few percent off on the worst-conditioned rays passes.
- Counts are noise-free and never saturated, one basis table and one seed are used, and two-basis fits are not run.
- The model computes the variances from F at the start of the last pass, and the reference is taken at the final coefficients. The two agree only once the fit has converged, which case 3 reaches by view 2 on the mended model (one ray outside its bound in view 2).
- The convergence limit is checked on the single pixels only. Case 3 reports its count of rays above it.
- The test runs the model. The RTL is held to the model by the loop unit bench, whose ``numerics`` set replays these cases' passes. Three one-line changes to the mended RTL were run against the bench's three sets in Verilator: F22 left out of the test that takes the Fisher matrix two bits lower was caught by all three (42 of the 342 ``numerics`` passes wrong), the residual threshold one bit narrower by the committed and random sets only, because near the solution the residuals never come near that threshold, and ``<`` for ``<=`` in the ratio gap's minimum by none, since it changes no minimum.
