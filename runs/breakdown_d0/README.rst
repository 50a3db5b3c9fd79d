.. ===========================================================================
.. README.rst  D0's breakdown of release 4.1
.. ===========================================================================

The JSON files here were written by ``scripts/breakdown.py`` (``make PART=d0 breakdown``) in the sign-off build of
release 4.1, from D0's routed layout of build commit a8766ec and its sign-off power table (run 39). They are kept so
that ``make PART=d1 breakdown-compare`` sets D1's instances, area and power against D0's without rebuilding D0.
