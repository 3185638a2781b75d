# ============================================================================
# layout_image.py
# Layout picture scaled down to its shown width
# ============================================================================

import os
import sys

import pya

build_dir = os.environ["BUILD_DIR"]
source = os.path.join(build_dir, "layout_full.png")
target = os.path.join(build_dir, "layout.png")
width = 640

image = pya.QImage(source)
if image.isNull():
    sys.exit(f"layout_image: cannot read {source}")
small = image.scaledToWidth(width, pya.Qt.SmoothTransformation)

# An indexed palette keeps the committed picture small
small = small.convertToFormat(pya.QImage.Format_Indexed8)
if not small.save(target):
    sys.exit(f"layout_image: cannot write {target}")
print(f"layout_image: wrote {target}, {small.width()} x {small.height()} px")
