# ==========================================================================
# __init__.py
# Reference model package of the skew aligner
# ==========================================================================

import os

# The matrices are small, so BLAS threads only slow the model down and load
# a shared machine. Set before numpy is first imported.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")
