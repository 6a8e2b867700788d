# ----------------------------------------------------------------------------
# __init__.py : bench package of the alavus-pim image
# ----------------------------------------------------------------------------

import os
import sys

# The plan rules and the bit-exact model live in the repository's model
# package, which is not installed; it is found beside this folder.
REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

try:
    import model.host  # noqa: F401
except ImportError:
    if not os.path.isfile(os.path.join(REPOSITORY, "model", "host.py")):
        raise ImportError("alavus_host needs the repository's model package; install it in "
                          "editable mode (pip install -e host) from a checkout") from None
    sys.path.insert(0, REPOSITORY)
    import model.host  # noqa: F401

__version__ = "3.0.0"
