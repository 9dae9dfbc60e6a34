# ============================================================================
# scale_picture.py
# Layout picture scaled down to a small indexed PNG
# ============================================================================

# Run in klayout: klayout -zz -rd src=BIG.png -rd dst=SMALL.png -rd width=800 -r scale_picture.py
import pya

image = pya.QImage(src)
if image.isNull():
    raise RuntimeError(f"cannot read {src}")

height = int(width) * image.height() // image.width()
small = image.scaled(int(width), height, pya.Qt.IgnoreAspectRatio, pya.Qt.SmoothTransformation)
small = small.convertToFormat(pya.QImage.Format_Indexed8)
if not small.save(dst, "PNG"):
    raise RuntimeError(f"cannot write {dst}")
