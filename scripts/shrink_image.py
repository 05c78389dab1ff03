# Scales a layout picture down to the width of a document page, with an
# indexed palette so that the file stays small. Run by klayout -zz.
import pya

image = pya.QImage(source)
small = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
small = small.convertToFormat(pya.QImage.Format_Indexed8)
if not small.save(target, "PNG"):
    raise RuntimeError("cannot write " + target)
