# Shishi-ULC bit-exact reference model
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fixed import round_shift, saturate, to_signed, to_unsigned  # noqa: E402,F401
from words import (CHAINS, GROUPS, LAYERS, NE, NW, SE, SW, GramSet, WeightSet,  # noqa: E402,F401
                   gram_address, gram_set_from_words, gram_set_words, output_word, partial_sum_word,
                   read_hex, sample_fields, sample_word, weight_address, weight_set_from_words,
                   weight_set_words, write_hex)
from combine import (block_schedule, combine_symbol, combine_symbol_blocks, final_adder,  # noqa: E402,F401
                     output_words, partial_sum, partial_sums)
from downdate import (FrontEnd, downdate, downdate_group, front_end, partition_update)  # noqa: E402,F401
from detectors import Detectors  # noqa: E402,F401
from control import (KIND_ABORTED, KIND_DEAD, KIND_REQUEUED, KIND_SATURATED,  # noqa: E402,F401
                     ProtocolError, Transactions)
