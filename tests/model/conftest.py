# ============================================================================
# conftest.py
# Import path of the reference model for its tests
# ============================================================================

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))
