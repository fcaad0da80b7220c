# Run as: klayout -zz -r flow/picture_scale.py -rd source=PNG -rd target=PNG -rd width=PIXELS
import pya

image = pya.QImage(source)
if image.isNull():
    raise SystemExit(f"picture_scale.py: cannot read {source}")
if not image.scaledToWidth(int(width), pya.Qt.SmoothTransformation).save(target):
    raise SystemExit(f"picture_scale.py: cannot write {target}")
