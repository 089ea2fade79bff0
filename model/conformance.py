import ctypes
import os
import random
import struct
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ebcot_model as model

# planes of every band as signalled in the codestream: 2 guard bits and exponent 15
GUARD_BITS = 2
BAND_PLANES = 16
PRECISION = 22
IMAGE = 64


class Component(ctypes.Structure):
    _fields_ = [(name, ctypes.c_uint32) for name in
                ("dx", "dy", "w", "h", "x0", "y0", "prec", "bpp", "sgnd", "resno_decoded", "factor")]
    _fields_ += [("data", ctypes.POINTER(ctypes.c_int32)), ("alpha", ctypes.c_uint16)]


class Image(ctypes.Structure):
    _fields_ = [(name, ctypes.c_uint32) for name in ("x0", "y0", "x1", "y1", "numcomps")]
    _fields_ += [("color_space", ctypes.c_int), ("comps", ctypes.POINTER(Component))]


MESSAGE_HANDLER = ctypes.CFUNCTYPE(None, ctypes.c_char_p, ctypes.c_void_p)


def _library():
    library = ctypes.CDLL("libopenjp2.so.7")
    pointer = ctypes.c_void_p
    library.opj_stream_create_default_file_stream.restype = pointer
    library.opj_stream_create_default_file_stream.argtypes = [ctypes.c_char_p, ctypes.c_int]
    library.opj_create_decompress.restype = pointer
    library.opj_set_error_handler.argtypes = [pointer, MESSAGE_HANDLER, pointer]
    library.opj_setup_decoder.argtypes = [pointer, pointer]
    library.opj_read_header.argtypes = [pointer, pointer, ctypes.POINTER(pointer)]
    library.opj_decode.argtypes = [pointer, pointer, pointer]
    library.opj_end_decompress.argtypes = [pointer, pointer]
    library.opj_stream_destroy.argtypes = [pointer]
    library.opj_destroy_codec.argtypes = [pointer]
    library.opj_image_destroy.argtypes = [pointer]
    return library


def decode_file(library, path):
    messages = []
    handler = MESSAGE_HANDLER(lambda text, data: messages.append(text.decode().strip()))
    stream = library.opj_stream_create_default_file_stream(path.encode(), 1)
    codec = library.opj_create_decompress(0)
    library.opj_set_error_handler(codec, handler, None)

    # opj_dparameters_t is filled by the library, so a buffer larger than the structure is enough
    parameters = ctypes.create_string_buffer(1 << 16)
    library.opj_set_default_decoder_parameters(parameters)
    image = ctypes.c_void_p()
    ok = library.opj_setup_decoder(codec, parameters)
    ok = ok and library.opj_read_header(stream, codec, ctypes.byref(image))
    ok = ok and library.opj_decode(codec, stream, image)
    ok = ok and library.opj_end_decompress(codec, stream)
    pixels = None
    if ok:
        component = ctypes.cast(image, ctypes.POINTER(Image)).contents.comps[0]
        width = component.w
        pixels = [[component.data[y * width + x] for x in range(width)] for y in range(component.h)]
    library.opj_stream_destroy(stream)
    library.opj_destroy_codec(codec)
    if image:
        library.opj_image_destroy(image)
    return pixels, messages


class HeaderBits:
    def __init__(self):
        self.data = bytearray()
        self.value = 0
        self.count = 0

    def _room(self):
        return 7 if self.data and self.data[-1] == 0xFF else 8

    def put(self, value, width=1):
        for k in range(width - 1, -1, -1):
            self.value = (self.value << 1) | ((value >> k) & 1)
            self.count += 1
            if self.count == self._room():
                self.data.append(self.value)
                self.value = 0
                self.count = 0

    def close(self):
        if self.count:
            self.data.append(self.value << (self._room() - self.count))
        if self.data and self.data[-1] == 0xFF:
            self.data.append(0)
        return bytes(self.data)


def packet(blocks):
    header = HeaderBits()
    header.put(1)
    body = b""
    for block in blocks:
        passes = block["passes"]
        if passes == 0:
            header.put(0)
            continue

        # inclusion in layer 0 and missing planes, each a one-node tag tree
        header.put(1)
        header.put(0, BAND_PLANES - block["msb"] - 1)
        header.put(1)

        # number of passes, ITU-T T.800 Table B.4
        if passes == 1:
            header.put(0)
        elif passes == 2:
            header.put(0b10, 2)
        elif passes <= 5:
            header.put(0b1100 | (passes - 3), 4)
        elif passes <= 36:
            header.put(0b111100000 | (passes - 6), 9)
        else:
            header.put(0b1111111110000000 | (passes - 37), 16)

        # codeword length with the Lblock increment
        bits = 3 + passes.bit_length() - 1
        while block["length"] >> bits:
            header.put(1)
            bits += 1
        header.put(0)
        header.put(block["length"], bits)
        body += block["bytes"]
    return header.close() + body


def codestream(blocks):
    size = struct.pack(">HHHIIIIIIIIHBBB", 0xFF51, 41, 0, IMAGE, IMAGE, 0, 0, IMAGE, IMAGE, 0, 0, 1,
                       0x80 | (PRECISION - 1), 1, 1)
    coding = struct.pack(">HHBBHBBBBBB", 0xFF52, 12, 0, 0, 1, 0, 1, 3, 3, 0, 1)
    exponent = BAND_PLANES + 1 - GUARD_BITS
    quantization = struct.pack(">HHB", 0xFF5C, 7, GUARD_BITS << 5) + bytes([exponent << 3] * 4)
    data = packet(blocks[:1]) + packet(blocks[1:])
    tile = struct.pack(">HHHIBB", 0xFF90, 10, 0, 14 + len(data), 0, 1)
    return b"\xff\x4f" + size + coding + quantization + tile + b"\xff\x93" + data + b"\xff\xd9"


def _lift(signal):
    length = len(signal)
    out = list(signal)

    def mirror(index):
        return -index if index < 0 else 2 * length - 2 - index if index >= length else index

    for k in range(1, length, 2):
        out[k] = signal[k] - ((signal[mirror(k - 1)] + signal[mirror(k + 1)]) >> 1)
    for k in range(0, length, 2):
        out[k] = signal[k] + ((out[mirror(k - 1)] + out[mirror(k + 1)] + 2) >> 2)
    return out


def forward_53(pixels):
    columns = [_lift([row[x] for row in pixels]) for x in range(IMAGE)]
    return [_lift([columns[x][y] for x in range(IMAGE)]) for y in range(IMAGE)]


def _random_band(rng):
    kind = rng.randrange(6)
    if kind == 0:
        return model.visited_block(rng)
    if kind == 1:
        return model.stripe_edge_block(rng)
    if kind == 2:
        return model.corner_block(rng)
    if kind == 3 and rng.random() < 0.3:
        return model.laplacian_block(rng, 0)
    return model.laplacian_block(rng, rng.randint(1, 15), rng.choice((0.0, 0.9, 0.99)))


def main():
    trials = int(sys.argv[1]) if len(sys.argv) > 1 else 20
    try:
        library = _library()
    except OSError as error:
        print("CONFORMANCE FAIL: libopenjp2 cannot be loaded (%s)" % error)
        return 1

    rng = random.Random(7)
    failures = 0
    path = os.path.join(tempfile.mkdtemp(), "block.j2k")
    for trial in range(trials):
        bands = [_random_band(rng) for _ in range(4)]
        blocks = [model.encode_block(samples, band, 0x100) for band, samples in enumerate(bands)]
        with open(path, "wb") as handle:
            handle.write(codestream(blocks))
        pixels, messages = decode_file(library, path)
        if pixels is None:
            failures += 1
            print("FAIL trial %d: decoder refused the codestream: %s" % (trial, "; ".join(messages)))
            continue

        # bands of one level: LL at even rows and columns, HL odd columns, LH odd rows, HH both odd
        coefficients = forward_53(pixels)
        for band, (row_offset, column_offset) in enumerate(((0, 0), (0, 1), (1, 0), (1, 1))):
            decoded = [[coefficients[2 * y + row_offset][2 * x + column_offset] for x in range(32)] for y in range(32)]
            if decoded != bands[band]:
                failures += 1
                print("FAIL trial %d band %d: %d planes decode differently"
                      % (trial, band, blocks[band]["msb"] + 1 if blocks[band]["passes"] else 0))
    os.remove(path)
    if failures:
        print("CONFORMANCE FAIL: %d of %d code-blocks differ" % (failures, 4 * trials))
        return 1
    print("CONFORMANCE PASS: %d code-blocks decoded exactly by libopenjp2" % (4 * trials))
    return 0


if __name__ == "__main__":
    sys.exit(main())
