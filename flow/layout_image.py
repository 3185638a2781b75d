# ============================================================================
# layout_image.py
# Layout picture scaled down to its shown width
# ============================================================================

import os
import sys

import pya

source = os.environ["LAYOUT_IMAGE"]
target = os.environ["LAYOUT_PICTURE"]
width = 800

image = pya.QImage(source)
if image.isNull():
    sys.exit(f"layout_image: cannot read {source}")
small = image.scaledToWidth(width, pya.Qt.SmoothTransformation)
if not small.save(target):
    sys.exit(f"layout_image: cannot write {target}")
print(f"layout_image: wrote {target}, {small.width()} x {small.height()} px")
