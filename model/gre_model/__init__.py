from .jacobi import Matrix, TileResult, decompose
from .packets import Header, Tag, data_words, mode_word, northbound, parse_data, southbound, tile
from .rate import clamp, rate, sinr, user_rate
from .top import Batch, Config, User, evaluate, ingest, run

__all__ = [
    "Batch",
    "Config",
    "Header",
    "Matrix",
    "Tag",
    "TileResult",
    "User",
    "clamp",
    "data_words",
    "decompose",
    "evaluate",
    "ingest",
    "mode_word",
    "northbound",
    "parse_data",
    "rate",
    "run",
    "sinr",
    "southbound",
    "tile",
    "user_rate",
]
