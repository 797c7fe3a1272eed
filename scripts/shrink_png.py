# Scales a PNG to a given width and stores it with an 8-bit palette.
# Run as: klayout -zz -rd image=FILE -rd width=PIXELS -r scripts/shrink_png.py
import pya

picture = pya.QImage(image)
if picture.isNull():
    raise SystemExit("cannot read " + image)
if picture.width() > int(width):
    picture = picture.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
picture = picture.convertToFormat(pya.QImage.Format_Indexed8)
if not picture.save(image):
    raise SystemExit("cannot write " + image)
