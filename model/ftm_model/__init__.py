from . import packets, stream
from .stream import Stream, run
