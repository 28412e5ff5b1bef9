# Rewrites a PNG with an 8-bit palette (run by klayout -zz)
import pya

image = pya.QImage(image_file)
image.convertToFormat(pya.QImage.Format_Indexed8).save(image_file)
